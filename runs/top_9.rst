top-9: drain skid register, narrower via stacks, clock sizing after the late-group pass
=====================================================================================

Run top-8 ended SIGNOFF FAIL with setup -130.9 ps at SS on ``drain_ready`` into the drain slots' clock gates (record top-8). Run top-9 started from a new synthesis with these changes, and was stopped in the tree stage. Two more placements of the drain followed (top-9b and top-10's first synthesis), which decided the final form of the skid register.

.. list-table::
   :header-rows: 1

   * - class in top-8
     - change
   * - setup -130.9 ps, ``drain_ready`` to the slot gates
     - skid register behind the drain output register (RTL)
   * - 80 M3 markers and 6 LVS shorts at the rail-to-M7 via stacks
     - at most two cuts across each stack (``add_pdn_connect -max_columns 2``): the M3 and M5 pads shrink from 0.50 to 0.10 um, and close 3 vertical tracks at each rail under a strap instead of 14
   * - 24 clock pins over 60 ps at TT, port skew 73.5 ps
     - clock buffers sized again (45 ps at SS) after the late groups move on the first global route
   * - 90 slew pins
     - slew margin 20% in the flow (10% before)
   * - hold -25.0 ps at FF, inputs into their first register
     - hold margin 35 ps (10 ps before)
   * - macros (old bank LEF)
     - synthesis again, on bank-8's final views
   * - flat timing -272.3 ps, ``scan_in`` into a bank's scan flop
     - functional-mode false path from ``scan_in`` (setup), proved by ``make check-scan-isolation``

The scan isolation check passes on top-8's and bank-8's final netlists: all 20 scan inputs reach only SI pins, and all 38,209 SE pins follow ``scan_en`` through buffers with even polarity. Its test fails on a scan input that reaches a D pin and on SE pins driven by a NAND gate.

Placement: three forms of the skid register
-------------------------------------------

The first form loaded the skid register only when the output register was busy, so its enable, like the output register's, depended on ``drain_ready``. After the placement's repair, setup missed by 92.4 ps at SS on 243 endpoints (ideal clocks), all from ``drain_ready``:

.. code-block:: text

   drain_ready (in)                         521.5
   6 buffers, south edge to the drain     1056.7   (OR3 at 737.1 on the way)
   AND2, AOI21 to u_drain.skid_store[104]/D 1127.7, required 1042.0, slack -85.8

The placer had spread the skid register's 122 flops from the slots in the north strip down to the port (x 248 to 547 um, y 0.8 to 273 um), and the drain's two valid flops stood in the north strip at y = 220 um. The ready therefore went north to the valid logic and came back south to the skid register.

The second form loaded the skid register at every slot exit, so that only the output register and the valids wait for the ready. After placement it missed by 268.8 ps on 360 endpoints. Synthesis had merged the ready into the slot logic: the path runs through two NOR2, an OA211 and an AOI21 with a long wire between each, crossing the strip twice before ``u_drain.drain_addr[13]/D``. Synthesis maps for delay without wires, and the input looks early to it.

The third form, now in the RTL, forms the output register's next contents and their valid without the ready (``next_valid``), and lets the ready select last between the cases with and without a transfer (``head_load``). Both nets are kept, so synthesis cannot move the ready deeper, and the synthesized netlist carries them. That form is run top-10.

Tree stage
----------

With the hold margin at 35 ps, the tree stage's hold repair stopped after 10,463 buffers (RSZ-0060, the resizer's buffer limit) at -102.0 ps on a scan input (``u_steer.g_load[0].u_queue.second_data[13]/SI``), and the run ended there. Run top-8 had needed 6,557 buffers at 10 ps. Top-8's sign-off miss of -25.0 ps lay at inputs into their first register, so the margin now stays 10 ps and the flow's SDC puts the core and commit inputs' minimum arrival 30 ps earlier, which repairs only those paths.

The tree stage's log also showed why the flat tree missed: in top-8's routed database the stage had put a delay buffer ahead of each lower-row bank leaf, because the placement's estimate read those banks earlier, while on the detailed routes the lower row came about 50 ps after the upper one (bank registers at 586 to 609 ps median against 541 to 549 ps). The first global route of top-10 now removes those delays and balances the bank leaves again on the global routes.

Not checked
-----------

Top-9 was not routed, so the via stacks, the clock sizing on the global routes and the slew margin are judged in top-10.
