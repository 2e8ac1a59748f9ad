top-3: the top's global route over the banks, and its first clock tree
======================================================================

Global route over the banks
---------------------------

A trial global route of the placed top-2 database (M2 to M7, one congestion iteration, 2 threads) overflowed by 217,151, and 98% of the overflowed cells inside the banks had a vertical capacity of zero. The bank's view obstructs M1 to M6 over its whole area, and M7 was not used over the banks either (10% of M7 in use). The same route was repeated with the view changed:

.. list-table::
   :header-rows: 1

   * - view
     - M6 resource
     - M7 resource
     - total overflow
   * - M1 to M6 obstructed (as written by ``write_abstract_lef -bloat_occupied_layers``)
     - 585,219
     - 517,477
     - 217,151
   * - top supply wires removed, view unchanged
     - 587,831
     - 583,592
     - 190,522
   * - M6 left out of the view
     - 1,050,088
     - 1,556,665
     - 19,994
   * - M6 left out of the view, M6 blockage over each bank in the top
     - 569,578
     - 1,556,665
     - 95,782

So this global router takes the layer above a macro's full obstruction as blocked too, while a routing blockage in the top blocks only its own layer. The bank's LEF now leaves M6 out (``flow/lib/views.tcl``) and the top blocks M6 over each bank before global routing (``flow/tobol_sq/route.tcl``). The remaining overflow of the last row was horizontal (M2, M4 and M6), where the router had to cross the banks, and in the north strip near the middle column, where the results of the western banks and the shared bank inputs pass to the steer and merge logic. The north strip grew from 22.41 to 34.29 um for it (derivation in the plan, section Floorplan), which makes the die 459.54 x 229.77 um.

First clock tree
----------------

Run top-3 was placed with the north strip of 34.29 um and the bank views of run bank-4 after its tree (about 310 ps of insertion in the bank), and its tree was built by the stock tree builder. The builder put the eight banks and the top's 53 clock gates in one macro tree and then delayed the top's registers to the banks' insertion with chains of up to 20 delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 61 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2223 sinks.
   u_drain.g_slot[7].u_gate.u_gate/CLK at 531 ps, the mean register at 843 ps (slow corner, placement parasitics)
   -331.0   slack (VIOLATED)   drain_ready (500 ps after the mean) to u_drain.g_slot[7].u_gate.u_gate/ENA
   [INFO RSZ-0032] Inserted 9939 hold buffers.

The registers sat at about 840 ps, over the specification's 595 ps of insertion before the banks are counted, the clock gates' clock pins 200 to 300 ps ahead of their registers, and the skew between gated and free registers needed 9,939 hold buffers. The route of this tree went on as a dirty first pass (three congestion iterations, no timing repair, six detailed routing iterations) to show every class of violation.

Trials on top-3's placement with the bank views of run bank-5 (about 218 ps of insertion in the bank), at the slow corner with placement parasitics, before any timing repair:

.. list-table::
   :header-rows: 1

   * - tree
     - flat insertion (ps)
     - skew (ps)
     - clock gate enable WNS (ps)
     - hold violations
   * - stock tree builder
     - 785
     - 154
     - -528
     - 3,388
   * - macro clustering 2, 40 um
     - 755
     - 212
     - -553
     - 3,566
   * - banks on a trunk of their own, clock port where it is
     - 630
     - 217
     - -631
     - 2,512
   * - same, clock port at the middle of the north edge
     - 507
     - 157
     - -560
     - not counted
   * - same, trunk balanced against the main tree by delay buffers
     - 567
     - 143
     - -487
     - 2,097
   * - same, delay buffers also ahead of clock gates whose registers are early
     - 569 to 584
     - 113 to 134
     - -468 to -501
     - 1,977 to 2,002

The last construction is now the flow's (``flow/tobol_sq/clock_trunk.tcl``, ``clock_prepare.tcl`` and ``clock.tcl``, with the clock port moved to the middle of the north edge in ``floorplan.tcl``). It balances the banks' registers within 12 ps of the top's, but misses the skew limit, and the enables of the drain slots' clock gates, which come from ``drain_ready`` through about 700 ps of logic, still miss by about 470 ps before repair. That path needs timing repair with the real tree, or fewer logic levels between ``drain_ready`` and the gates.

Route of the first pass
-----------------------

The global route of top-3's tree (three congestion iterations, the overflow kept) took 12 minutes and left 83,933 overflows, mostly horizontal on M4 (40,905) and M6 (29,114):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1148990        346980           30.20%             8 /  3 / 5215
   M3             1394888        448068           32.12%             4 /  8 / 2431
   M4             1145503        411877           35.96%             7 /  3 / 40905
   M5             1041214        287714           27.63%             3 /  4 / 2332
   M6              762914        256970           33.68%             5 /  1 / 29114
   M7             1736096        463552           26.70%             2 /  7 / 3936

Two of the flow's own steps stopped on that overflow before this run got through: the incremental route after power recovery (GRT-0116) and the parasitic estimate that follows it (EST-0005), so ``flow/tobol_sq/route.tcl`` lets both keep it in this pass. Before that, with the tree's double-spaced rule on the clock nets, the router had dropped the rule one net at a time and routed the whole top again after each, 57 times in 40 minutes, so the top's clock nets now route at the default spacing. The first detailed routing iteration reached 60% after 43 minutes on 7 threads, beside other jobs, with 164,524 violations, and was stopped there, so the top has no GDS and no sign-off run yet. At that rate the pass needs several hours, and the overflow that it inherits (the middle column and the crossings over the banks) is the first thing to cut before the next one. The 9,939 hold buffers of the stock tree account for about a fifth of the top's 56,793 cells, which the bank trunk now in the flow should cut to about 2,000 hold endpoints.
