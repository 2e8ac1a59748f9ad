top-10: the ready selecting last, the drain's ready logic at its port, bank leaf delays removed on the global routes
=====================================================================================================================

Run top-10 is the first top run on the final form of the drain's skid register (record top-9), from a new synthesis on run bank-8's final views, at 12 threads through the global route. Against run top-8 it carries every change listed in record top-9, with these corrections from top-9's stops:

- The hold margin stays 10 ps. The core and commit inputs are repaired against an arrival 30 ps earlier than sign-off's (flow SDC), because top-8's sign-off miss lay there.
- After the first global route, the tree stage's delay buffers ahead of the bank leaves are removed (``remove_bank_leaf_delays``). A first form that also balanced the leaves again on those routes was taken out, and the global route started again (below).
- After global placement, every cell from ``drain_ready`` up to the first flops moves under the drain ports (``flow/tobol_sq/drain_place.tcl``), the skid register's valid aside.

The last change was found on this run's own placement. With the ready selecting last on kept nets, placement still missed by 168.6 ps on the 135 output register flops: the timing-driven placer had put the selecting gate (driver of ``u_drain.head_load``) and the drain's valid flops beside the slot logic, about 220 um from the port. The run was stopped in its placement's repair, the move was applied to its global placement database by the same procedure that the placement hook now calls, and the run went on from the repair. So its scan chains were stitched before the move, while a run from scratch stitches after it. Before committing the move, two trials on that database read:

.. list-table::
   :header-rows: 1

   * - placement, slew repair only (no timing repair), SS, ideal clocks
     - worst from ``drain_ready``
     - worst into the output register
   * - as placed
     - -394.6 ps (no repair at all)
     - -394.6 ps
   * - cone moved, skid valid moved too
     - +149.2 ps
     - -102.7 ps (``skid_valid`` north to the slot logic and back)
   * - cone moved, skid valid left with the slot logic
     - +149.2 ps
     - -36.2 ps (slot decision to ``head_load``, 135 loads)

After the placement's own repair the run met setup at SS with ideal clocks (+1.6 ps, 0 endpoints; run top-8 -57.6 ps on 1,110 endpoints, top-9 -92.4 ps).

Tree stage
----------

The tree stage took 12 minutes on 12 threads. It moved 141 of 163 late groups to earlier tree nets (some leaves had come 90 to 100 ps after the mean of 529 ps) and added 1,167 hold buffers, and its repair left setup at +7.8 ps (the ``drain_valid`` output) and hold at -101.8 ps on ``u_drain.drain_valid/D``: with the drain's ready logic under the drain ports, that flop is clocked by a late leaf of the south strip, while ``drain_ready`` arrives at the reference register's time less the flow's 30 ps.

Global routing
--------------

The first global route, ahead of the flow's own, kept 8,871 overflows (8,692 in the flow's own), against none in run top-8:

.. code-block:: text

   M2   1,312 (1,283 in the flow's own)
   M4     902 (951)
   M6   6,623 (6,419)
   all  8,871 (8,692), all but 19 of them horizontal

They lie in the south strip under the drain ports (x = 275 to 400 um, 5,400 of them) and where the channel between the second and third bank columns meets the channel between the rows (x = 275 um, y = 75 to 125 um, 2,100). In top-8's placement the south strip held about 20 um2 of cells, because the drain's output register stood in the north strip and only its port nets went south. Here the south strip holds about 265 um2 between x = 250 and 475 um: the output register, which this synthesis placed there even before the move, and the 319 cells of the ready's cone. The strip is 4.3 um tall, so about 210 horizontal tracks on M2, M4 and M6 carry every net that enters it from the channel, the output register's 135 data inputs among them.

Two more placements from the same global placement database, run on 4 threads each, separate the causes:

.. list-table::
   :header-rows: 1

   * - placement of the ready's cone
     - setup after the placement's repair
     - overflow at the first global route
   * - under the drain ports in the south strip (top-10)
     - +1.6 ps
     - 8,871
   * - in the channel between the rows, above the drain ports (top-10m)
     - +5.3 ps
     - 8,010, now in that channel (x = 275 to 350 um, y = 50 to 125 um)
   * - not moved (top-10n)
     - -141.7 ps (134 endpoints, the output register)
     - none: the tree stage's hold repair stopped at the resizer's buffer limit (10,498 buffers, -167.2 ps on a scan input of the drain queue), as in top-9

Bank pins on the first global route came at 286 to 356 ps once the tree stage's four delay buffers were gone, a spread of 70 ps between the rows. An earlier attempt that balanced the leaves again on those routes delayed every bank to the latest (21 buffers, pins at 359 to 391 ps) and was taken out.

Flat timing on top-8 with the new constraints
---------------------------------------------

``make flat-timing`` ran again on the final netlists of runs top-8 and bank-8, with the functional mode's false path from ``scan_in``:

.. code-block:: text

   flat_timing slow func: setup WNS -206.7 ps, TNS -66244.3 ps; hold WNS -0.6 ps, TNS -0.6 ps
   flat_timing slow shift: setup WNS 549.4 ps, TNS 0.0 ps; hold WNS -0.6 ps, TNS -0.6 ps
   flat_timing fast func: setup WNS 84.8 ps, TNS 0.0 ps; hold WNS -19.4 ps, TNS -1523.9 ps
   flat_timing fast shift: setup WNS 801.1 ps, TNS 0.0 ps; hold WNS -19.4 ps, TNS -1523.9 ps

The scan input class (-272.3 ps) is gone. The worst path is now the top's write data into a bank: ``u_steer.dw_data[42]`` reaches ``u_bank7``'s pin through a BUFx5 on 80.5 fF, whose wire takes 370 ps, and the slew of 1.1 ns at the bank's first cell, one of the bank's hold buffers (HB4xp67) ahead of its input buffer, costs that cell 301 ps. The bank's timing view cannot show this, because its setup arcs do not depend on the slew that the top delivers, so the top passes that pin on its own. ``cm_set`` into ``u_bank7`` follows at -182.8 ps, then ``drain_ready`` at -159.0 ps (top-8's RTL). Two causes follow: the bank's hold buffers stand between its input pins and its input buffers, and the top's repair does not see the bank's first cell. The bank's port buffer should come first at each input, and the top's long nets into the banks need repeaters. Neither is changed yet.

What was not done
-----------------

Top-10 was not detailed-routed, and no sign-off run was made on it. Its global route's repair was still in its incremental global route after 90 minutes; it and top-10m were stopped there. The flat clock tree was not measured again.
