Top-15: the drain's registers north, the tree's branches balanced to the sinks
=============================================================================

Run top-15 starts from top-14's synthesis and floorplan (commit 49c4de1, on the bank's views after bank-9's tree) and runs the placement, the tree and the routing of commits a34cd6c and 21112f1 in a build folder of its own. Placement and the tree ran on 8 threads, the global route stage on 8 and the detailed route on 14. Its global and detailed routes read the views of bank-9's routed base with sign-off's extraction.

Placement
---------

A first placement with only the move of cells over the bank rows (99 cells) still missed by 51.7 ps on the drain's output register, since no flop of the drain moved (record top-14). With the port-net test fixed, the hook moved 469 of the ready cone's 471 cells and 781 more from the south strip:

.. code-block:: text

   [INFO FLW-0977] 469 of 471 cells from drain_ready up to the first flops moved to the north strip above the drain ports
   [INFO FLW-0978] 781 more cells moved from the south strip to the north strip
   [INFO FLW-0979] 99 cells over the bank rows moved to their nets in the north strip

The repair after placement then met setup with the flow's margin and inserted far fewer slew buffers:

.. list-table::
   :header-rows: 1

   * - run
     - slew buffers after placement
     - setup after placement (ideal clocks)
   * - top-13
     - 1,200
     - +3.3 ps
   * - top-14
     - 4,613
     - -51.7 ps (``u_drain.drain_addr[19]``)
   * - top-15
     - 1,153
     - +4.2 ps

Tree
----

The first tree on this placement had 68 late groups, 27 to 68 ps after the mean of 484 ps, and the late-group pass moved 21 of them. Hold repair after the tree then stopped at -61.0 ps with 577 buffers (``RSZ-0064``) on the scan input of ``u_overflow.drain_return_data[57]``, whose clock came through a repeater that the tree builder's net repair had put on a level-5 branch:

.. code-block:: text

   clkbuf_5_30_0_core_clk_regs/Y (BUFx24)  441.2
   wire19851/Y (BUFx16f_ASAP7_75t_SL)       499.2
   clkbuf_leaf_90_core_clk_regs/Y (BUFx8)   580.2

Five such repeaters stood on level-5 nets, all driven from buffers at x = 421 to 451 um while their leaves lay at x = 242 to 400 um. The register sinks of ``core_clk`` lie mostly west of the middle of the builder's region (x = 149.6 to 541.9 um, middle 345.7 um), because the east strip holds only 56 of them:

.. code-block:: text

   sinks 2494
   level1 2013:481 (0.81)
   level3 west 1399:614 (0.69) east 423:58 (0.88)

The builder holds each branch of its H-tree to 60% of its parent's sinks (``clustering_unbalance_ratio``, default 0.6), so about one sink in five went to a branch on the far side of its split, up to 200 um away. With the ratio at 0.9, which covers the worst split of 0.88, the same placement gave:

.. list-table::
   :header-rows: 1

   * - tree
     - late groups (moved)
     - mean arrival, top's registers
     - clock buffer sizes raised, nets split
     - hold buffers, hold after repair
     - setup after the tree
   * - ratio 0.6
     - 68 (21)
     - 484 ps
     - 146, 42
     - 577, -61.0 ps
     - +0.7 ps
   * - ratio 0.9
     - 12 (12)
     - 460 ps
     - 92, 13
     - 6,628, +10.0 ps
     - -4.9 ps (``u_drain.drain_data[10]``, inside the flow's 10 ps margin)

The tree stage took 4.5 minutes. On the first global route the late-group pass found 44 late groups, mostly the overflow entries' gated trees (519 to 551 ps against 491 ps), and moved 15. The first global route left 7 overflows and the flow's own 14.

Placement after the tree (standard cells blue, clock cells green, banks red):

.. image:: tobol_sq_top15_cts.png

Global route
------------

The flow's own global route had 14 overflows. Its repair then read, in the flow's own report:

.. code-block:: text

   [INFO FLW-0975] after global routing and repair: setup -55.1 ps (TNS -780.4), hold 7.8 ps, 36 slew and 0 capacitance violations

Setup repair had stopped at -92.0 ps (113 endpoints) on ``u_drain.bank_return_slot[2]``, the register that takes a bank's read return ahead of the slot decision, and hold repair took the worst setup to -55.1 ps. On the tree's database the path runs from ``u_bank6/rr_valid`` in the south row up the channel between the columns, then east to an ``AO32`` of the return select that global placement had put in the east strip at (494, 96) um, beside the end of the channel between the rows, and back west 220 um to the register at x = 273 um. The cell had stayed there because the placement hook moved only buffers and the south strip. The hook now moves every cell that is not a port's from between the bank rows and beside them (record top-16).

Hold repair started at -66.4 ps and stayed at -49.5 ps on ``u_bank3/rd_sel[0]`` for about 3,000 of its 3,400 iterations, before it reached +7.8 ps with 4,255 buffers. The bank's view asks 108.2 ps of hold at that pin after the bank's clock pin at the fast corner, because the register that takes ``rd_sel`` inside the bank is clocked about that much after the pin, and the top's tree clocks the bank's pin early by the bank's mean insertion. With the placement's estimate the pin read +0.5 ps. Why the repair took so long there was not read. The repair took 63 of the stage's 85 minutes on 8 threads.

Detailed route
--------------

The detailed route ran on 14 threads for 63 minutes: 30,277 violations after the first pass, 8,140 after the second optimization iteration, 1,374 after the fifth and 1,161 after the eighth and last. Every one of them lies at the foot of the north strip between x = 300 and 400 um and y = 200 and 225 um, above the drain ports, where the placement hook sets the drain's 1,250 moved cells on one line within the ports' span (x = 310 to 375 um) and legalization packs them to 80 to 90% in 10 um bins:

.. code-block:: text

   Lef58EolKeepOut 497, Short 331, Lef58SpacingEndOfLine 110, Metal Spacing 95, Lef58CutSpacingTable 91, Recheck 29, Cut Short 8
   M4 356, M3 315, M2 308, M5 63, V3 55, V4 34, M6 20, V2 6

Top-8, whose drain logic the placer had spread, ended at 80 markers. The moved cells need room of their own, for example a wider span and several rows for the cone or each cell at its nets. The finish, the GDS and sign-off were not run on this database.
