Run top-18: release 1.0 from a clean checkout
=============================================

Run top-18 is the first ``make signoff`` from a clean checkout with an empty build folder, started on commit 4463d72 at 07:22 UTC. It rebuilt the bank (run bank-10) and the top from their RTL, ran ``signoff run --record`` on each, wrote the hand-off views and ran every project check. Two changes went in ahead of it, each judged on run top-17's databases.

Power grid of the top
---------------------

Run top-17 dropped 2.75% on ``VSS`` against the top's 2.0%, on the first channel row above the south banks. We built the top's grid again on top-17's routed database in a probe session (``pdngen -ripup``, then the grid script) and ran OpenROAD's IR solver with the layer resistances, instance power and bump sites of sign-off's own IR script. With the old grid the probe gives sign-off's 2.75% exactly. Each row below changes one thing:

.. code-block:: text

   M8 and M9 of a rail     bumps     VDD      VSS
   1.6 um every 25 um      50 um     2.00%    2.75%   (sign-off, run top-17)
   1.8 um every 12.5 um    50 um     1.63%    1.99%
   1.8 um every 10 um      40 um     1.25%    1.88%
   1.8 um every 12.5 um    37.5 um   1.45%    1.77%

On the 12.5 um mesh with 50 um bumps, halving the resistance of every cut from the rails up to M7 gives 1.59% on ``VSS``, halving that of M8, M9 and their cuts 1.69%, of M1 and M2 1.78% and of M7 alone 1.96%. A bump on every ``VSS`` strap gives 0.84% on the floorplan with the banks' current alone. The worst point stays among the repeaters of the channel row at the pins of ``u_bank5`` (232.7, 96.66 um). The grid now has 1.8 um straps every 12.5 um for each rail on M8 and M9, which carry no signals, and bumps every 37.5 um (commits 08e1c1d and e575aca). Sign-off's IR check on run top-18 reads 1.44% on ``VDD`` and 1.48% on ``VSS``, lower than the analysis on top-17, and passes.

Slew limit on the bank's inputs
-------------------------------

Flat timing's worst path on top-17 entered ``u_bank7`` with 1.36 ns of slew, yet the top's own sign-off did not list that pin as a slew miss. The top's session reads the same: ``u_bank7/dw_way[1]`` gets 1,363 ps of slew from one ``BUFx6f`` in the north strip that drives ``dw_way[1]`` of all four south banks over 91 fF. The bank's Liberty view, written by ``write_timing_model``, gives its inputs no ``max_transition`` and scalar setup and hold values, so neither the flow's repair nor sign-off's slew check looked at the slew there, and the top's timing did not depend on it. With a limit of 320 ps on every input (the cells' own ``default_max_transition``), sta on top-17's routed database with sign-off's extraction lists 985 bank inputs over it, up to 1.48 ns on ``u_bank4/scan_in[0]``.

The views script now writes that limit into each input of a Liberty model (``flow/lib/views.tcl``, commit 4463d72). On top-15's synthesis the top's placement with the new views (variant ``mt``) reads:

.. code-block:: text

                                      top-17      mt
   slew violations in repair_design   872, 258    714, 0
   buffers from repair_design         1,152       1,400
   pins over the slew limit           964         11
     of them bank inputs              963         6
   setup WNS, placement estimate      -10.6 ps    0.0 ps
   hold WNS before the tree           -15.9 ps    -17.4 ps
   cells                              48,240      49,252

The full table of the stages follows the run. Where the release's figures differ from the ``mt`` variant's, the cause is the synthesis: ``make signoff`` synthesized the top on the new views, which moved 1,178 cells of the drain instead of 1,253.

The run
-------

``make signoff`` started at 07:22 UTC in a clean clone with an empty build folder. The bank's flow, its routed base and sign-off's extraction of it, its slew step and its whole sign-off run took 45 minutes (SIGNOFF PASS, 27 checks, the same figures as run bank-9), and the top's synthesis, placement and tree 18 minutes beside them. The top's global route stage stopped after 21 minutes:

.. code-block:: text

   first global route      29 overflows (M4 18, M6 10, M2 1), run top-17: 0
   flow's global route     20 overflows (M4 10, M5 4, M6 5, M7 1), run top-17: 0
   repair_design           313 slew violations, 498 buffers in 302 nets
   global_route -end_incremental
   [ERROR GRT-0116] Global routing finished with congestion.

The overflows lie in the channel between the bank rows at x = 265 to 268 um, beside the middle crossing where the south banks' inputs come down from the north strip. ORFS passes ``-allow_congestion`` to the first global route only, and each incremental route after a repair stops the stage on any overflow. The stage's incremental routes now keep the first route's leave (``flow/tobol_sq/route.tcl``, commit ebad230), and detailed routing shows what remains. The rest of ``make signoff`` went on with the top missing and failed in the hand-off and the own checks that need it. The remaining targets were then run by hand in the same build folder at commit ebad230, whose only flow change is that one: ``signoff-top-route``, ``signoff-views``, ``signoff-top``, then ``handoff`` and the own checks side by side.

Global route stage
------------------

The resumed global route stage took 2 hours 11 minutes on 8 threads (run top-17: 49 minutes), nearly all of it in the repair on the global routes:

.. code-block:: text

   repair_design     313 slew violations, 498 buffers in 302 nets
   setup repair      2,549 endpoints from -126.1 ps to +10.2 ps (run top-17: 1,457 from -129.2 ps to -31.9 ps)
   hold repair       2,209 endpoints, 2,071 hold buffers, ended at +10.0 ps (run top-17: 1,799)
   [INFO FLW-0975] after global routing and repair: setup -5.6 ps (TNS -5.6), hold -51.8 ps, 7 slew and 0 capacitance violations

The hold repair spent about 1,500 of its 2,600 iterations, some 50 minutes, at ``u_bank3/rd_sel[0]`` (-23.6 ps at the flow's fast corner), inserting about 1,500 buffers elsewhere meanwhile for 10 ps of TNS, before it found a fix there. Run top-15 stalled at the same pin. The bank's fast view asks 102 to 108 ps of hold at ``rd_sel[0]`` after its clock pin, because the request valids open the bank's root gate and the bank's own hold repair stops at its pins, so the top has to delay ``rd_sel`` by that much. The flow's check after the stage ran on the placement's estimate (EST-0005 on the global routes' parasitics), so its hold figure is not comparable with the repair's.

Detailed route
--------------

The detailed route took 39 minutes on 14 threads (29 GB) and ended with 4 markers (run top-17: 10):

.. code-block:: text

   iteration      0      1      2     3     4    5    6    7    8
   violations 29096   7739   6736   493   109   16    6    4    4

The route repair (``make tobol_sq-route-repair``) routed the 4 nets of those markers again with every other net in place, on 14 threads in about 20 minutes, and left none:

.. code-block:: text

   [INFO FLW-0996] 4 signal nets of 4 markers routed again: net14653 net20181 _03815_ net28524

   iteration      0     1     2     3     4     5
   violations   119    22    16     7     7     0

   [INFO FLW-0997] 0 markers after the route repair

The bump sites written from the top's floorplan matched the committed list (``signoff/tobol_sq_bumps.toml``).

Whole sign-off run
------------------

``signoff run signoff/tobol_sq.toml --record -j 8`` on the repaired database took 40 minutes (DRC 38 of them) and ended ``SIGNOFF FAIL tobol_sq (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical``. The IR check failed only because nothing failed under its pending row any more, and the row is removed since.

.. code-block:: text

   fail setup/func/SS: -0.025051 ns, u_bank0/rr_valid to u_drain.bank_return_addr[47]$_DFF_P_/D; 15 of 17606 endpoints miss, by 0.1577 ns in all
   fail hold/func/SS: -0.010807 ns, u_steer.g_load[0].u_queue.second_data[35]$_DFFE_PP_/QN to u_steer.g_load_bus[1].bus_ptag[0]$_DFF_P_/SI; 6 of 17626 endpoints miss
   fail hold/func/FF: -0.015823 ns, u_overflow.record5_addr[15]$_DFF_P_/QN to u_overflow.g_entry[4].stored_addr[15]$_DFF_P_/D; 90 of 17626 endpoints miss
   fail slew/func/SS: 77 pins over; worst place17877/A 0.4076 ns (at most 0.32)
   fail slew/func/TT: 65.931 ps (at most 60), u_overflow.g_entry[4].stored_addr[10]$_DFF_P_/CLK; 7 of 7281 pins over
   fail pending/*: nothing fails under the pending row tobol_sq:ir: remove the row

.. list-table::
   :header-rows: 1

   * - class
     - top-17 (repaired)
     - top-18
   * - setup at SS
     - -33.3 ps, 3 endpoints
     - -25.1 ps, 15 endpoints (TNS -157.7 ps)
   * - hold at FF
     - -11.5 ps, 186 endpoints
     - -15.8 ps, 90 endpoints
   * - slew at SS
     - 123 pins, 560 ps (the banks' inputs not counted)
     - 77 pins, 408 ps (the banks' inputs counted)
   * - clock slew at TT
     - 16 pins, 75.1 ps
     - 7 pins, 65.9 ps
   * - static drop, VDD and VSS
     - 2.00%, 2.75%
     - 1.44%, 1.48%
   * - routing, LVS, DRC, crossings, macros
     - pass
     - pass
   * - power
     - 193.3 mW
     - 195.7 mW
   * - wire length
     - 1.073 m
     - 1.137 m

The worst setup path now runs from the read return of ``u_bank0``, the west bank of the north row, through 10 cells of the drain's return select in the north strip into ``u_drain.bank_return_addr[47]``, 1,472 ps after the edge. Hold misses at FF are the classes of run top-17. What was not run: the top's ECO stage, since its round on top-17 forced a complete reroute.

Own checks and hand-off
-----------------------

On run top-18's databases and sign-off's outputs, with bank-10:

.. code-block:: text

   flat_timing slow func: setup WNS -26.9 ps, TNS -184.9 ps; hold WNS -10.8 ps, TNS -20.2 ps
   flat_timing slow shift: setup WNS 608.6 ps, TNS 0.0 ps; hold WNS -10.8 ps, TNS -20.2 ps
   flat_timing fast func: setup WNS 164.7 ps, TNS 0.0 ps; hold WNS -17.2 ps, TNS -359.7 ps
   clock_tree slow func: insertion 607.4 ps at u_bank2/fl_q_age[3]$_DFF_P_/CLK (limit 595 ps)
   clock_tree slow func: skew 194.0 ps, registers from 413.4 ps at g_merge[0].u_merge.error_handle[5]$_SDFF_PP0_/CLK to 607.4 ps at u_bank2/fl_q_age[3]$_DFF_P_/CLK (limit 100 ps)
   clock_tree fast func: skew 156.2 ps, registers from 257.5 ps to 413.7 ps (limit 100 ps)
   check_scan_isolation: PASS, 20 scan inputs reach only SI pins (20) and scan outputs (0); 38,344 SE pins driven by scan_en through buffers
   check_channels: PASS, 8 banks, 10 channels, 0 faults, widest 11.880 um, limit 12 um
   check_slvt: PASS, tobol_sq has 424 SLVT of 52831 cells = 0.80%, limit 28% (L 52407, SL 424)
   pass VDD: sq_bank 0.302% + tobol_sq 1.440% = 1.742%
   pass VSS: sq_bank 0.329% + tobol_sq 1.476% = 1.805%
   check_idle_power: PASS, standard cells of 9 instances idle 6.9193 mW over load 112.9005 mW = 6.13%, limit 15%
   check_handoff: PASS, 22 files of sq_bank, tobol_sq read back

The flat setup miss is the top's own read return class; run top-17's 1.36 ns of slew into ``u_bank7`` is gone. The flat clock tree got worse than in run top-17: the top's registers keep a mean of 484 ps at SS, while the banks' registers now spread from 479 to 607 ps (top-17: up to 569 ps), the latest in ``u_bank2``. Its cause was not worked out in this pass. ``signoff run signoff/sq_bank.toml --release`` on bank-10's database ended ``SIGNOFF PASS sq_bank: 28 passed``. The top's ``--release`` run was not made, since its misses are known and listed.
