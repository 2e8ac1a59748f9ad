Top-14: make signoff from a clean checkout, the drain's registers left south
============================================================================

Run top-14 is the top's branch of ``make signoff`` from a clean checkout of commit 49c4de1, beside the bank of run bank-9. Its synthesis, floorplan and placement ran on 8 threads, on the bank's views after the bank's tree. Placement missed setup, and the run was stopped in its tree stage.

Two faults of ``make signoff`` itself came first. With ``-j 2`` for the two levels' branches, the flow's own make ran a stage's ``.sdc`` copy before the stage had written it and stopped the top's floorplan (``No rule to make target '.../2_1_floorplan.sdc'``), so every call of the flow now runs with ``-j 1``. The top's global route also no longer waits for the bank's slew step and whole sign-off run, and takes the views of the routed bank with sign-off's extraction of it.

Placement
---------

The flow's repair after placement stopped at -51.7 ps on the drain's output register, and its slew repair inserted 4,613 buffers (run top-13: 1,200):

.. code-block:: text

   final |  91 | 1010 |  19 |  9 |  27 | -0.0% | -51.768 | ... | 119 | u_drain.drain_addr\[19\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path runs from ``u_drain.present_slot[1]`` through the skid register's select to ``u_drain.skid_store[15]``, and from ``drain_ready`` into ``u_drain.drain_addr[21]``, both through 200 um of wire. Every ``drain_addr`` and ``skid_store`` flop stood in the south strip (y = 1 um), although the placement hook reported 320 of 471 cells of the ready's cone moved north. The hook leaves a cell on a port's own net where it is, and it took any net with a port for such a net. Until the tree and the repair, ``core_clk`` and ``scan_en`` reach every flop straight from their ports, so no flop of the cone or of the strip moved. The hook now skips the clock ports and nets of more than eight cells (record top-15).

A second, smaller fault showed on the same database. After the hook, 38 cells of global placement stood over the south bank row with the other pins of their nets in the north strip on average, and legalization took such cells to the nearest row, in the south strip. One of them, a buffer whose driver and loads lie at y = 199 to 201 um, stood at y = 3.2 um on the skid register's select. Cells over the bank rows whose nets lie in the north strip now move to those nets in the hook (99 in top-15). The other cells that legalization put into the south strip (about 500) are repeaters of the nets that run south to the drain ports, as planned.

Not run: the tree (stopped), global and detailed routing, sign-off.
