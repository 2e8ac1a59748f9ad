Run top-19: release 1.0, ``make signoff`` from a clean checkout
===============================================================

Run top-19, with run bank-11 as its bank part, is release 1.0: ``make signoff`` in a clean clone of commit 4478936 with an empty build folder, started at 13:16 UTC and run to its end without a stop. Its flow files are those with which run top-18 was finished (commit ebad230); the only later change outside the documents, the records and the pending list (whose IR row is removed) runs the hand-off views and the project checks side by side at the end, four checks at a time (``mk/signoff.mk``). The sign-off command found the locked limits beside the checkout this time, so each whole run also compared the lock (run top-18's clone had none beside it, and its lock check was not applicable).

Stage times
-----------

.. code-block:: text

   13:16  start: memory release, then the bank's synthesis, floorplan, placement and tree (4 minutes)
   13:21  the top's synthesis, placement and tree on the bank's views after its tree (14 minutes), beside
          the bank's detailed route, finish and GDS (28 minutes) and sign-off's extraction of the routed base
   13:50  the bank's views of the routed base; the top's global route stage (2 hours 2 minutes, 8 threads),
          beside the bank's slew step (1 minute) and whole sign-off run (7 minutes, SIGNOFF PASS at 13:59)
   15:53  the top's detailed route (38 minutes, 14 threads, 27.6 GB at its peak)
   16:32  the bank's final views, the top's route repair (22 minutes) and its finish stage and GDS (7 minutes)
   17:00  the bump sites compared, the top's whole sign-off run (42 minutes, 8 jobs)
   17:42  hand-off views (4 minutes) beside the project checks, four at a time (26 minutes, the top's scan shift simulation the longest)
   18:08  make signoff ends after 4 hours 52 minutes: "FAIL in clock-tree-check flat-timing tobol_sq"

The results compared with runs bank-10 and top-18 are all the same: the bank's figures, the top's global route (FLW-0975: setup -5.6 ps, hold -51.8 ps, 7 slew violations after the repair, 2,071 hold buffers), the detailed route's violations by iteration (29,096, 7,739, 6,736, 493, 109, 16, 6, 4, 4) and the whole sign-off runs' figures, which ``runs/signoff.csv`` therefore keeps unchanged; the top's final DEF is byte for byte that of top-18, and so is its layout picture. The flow repeats exactly at these thread counts. The top's global route stage again spent most of its time in a hold repair stalled at ``u_bank3/rd_sel[0]`` (-23.6 ps at the flow's fast corner), as in runs top-15 and top-18.

Sign-off
--------

``signoff run signoff/sq_bank.toml --record -j 6`` ended ``SIGNOFF PASS sq_bank: 28 passed`` (the lock check among them), and ``signoff run signoff/sq_bank.toml --release -j 4``, run by hand beside the top's global route stage, ended ``SIGNOFF PASS sq_bank: 29 passed`` in 12 minutes.

``signoff run signoff/tobol_sq.toml --record -j 8`` on the route repair's database ended ``SIGNOFF OPEN tobol_sq (not signed off): 26 passed; open: slack, clocks, electrical``. Every miss falls under a pending row; the IR check passes (1.44% on ``VDD``, 1.48% on ``VSS``) now that its row is gone, and the lock check passes. ``signoff run signoff/tobol_sq.toml --release -j 6``, started by hand beside it, ended ``SIGNOFF FAIL tobol_sq (not signed off): 27 passed; failed: slack, clocks, electrical`` after 53 minutes, since a release run allows nothing open.

.. code-block:: text

   fail setup/func/SS: -0.025051 ns, u_bank0/rr_valid to u_drain.bank_return_addr[47]$_DFF_P_/D; 15 of 17606 endpoints miss, by 0.1577 ns in all
   fail hold/func/SS: -0.010807 ns, u_steer.g_load[0].u_queue.second_data[35]$_DFFE_PP_/QN to u_steer.g_load_bus[1].bus_ptag[0]$_DFF_P_/SI; 6 of 17626 endpoints miss
   fail hold/func/TT: -0.000978 ns, the same path; 1 of 17626 endpoints misses
   fail hold/func/FF: -0.015823 ns, u_overflow.record5_addr[15]$_DFF_P_/QN to u_overflow.g_entry[4].stored_addr[15]$_DFF_P_/D; 90 of 17626 endpoints miss
   fail slew/func/SS: 77 pins over; worst place17877/A 0.4076 ns (at most 0.32)   (TT 26 pins, FF 25 pins)
   fail slew/func/TT (clocks): 65.931 ps (at most 60), u_overflow.g_entry[4].stored_addr[10]$_DFF_P_/CLK; 7 of 7281 pins over
   figures: synth_cells=36035 die_area_um2=1.508e+05 cell_area_um2=7414.2 wire_length_um=1.137e+06 power_mw=195.68
            setup_slack_ns=-0.025051 hold_slack_ns=-0.015823 timed_endpoints=35960 exceptions=16 excepted_endpoints=352

The shift mode shows the same misses. Routing, LVS, DRC (2,499 s of the run's 42 minutes), crossings, macros, grid, the mutants (29 of 30 and 20 of 20), the gate-level simulation and the equivalence checks pass.

Project checks and hand-off
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - check
     - result on runs top-19 and bank-11
     - verdict
   * - ``make flat-timing``
     - setup -26.9 ps at SS (TNS -184.9 ps), +164.7 ps at FF; hold -10.8 ps at SS and -17.2 ps at FF; shift setup +608.6 ps at SS
     - fails
   * - ``make clock-tree-check``
     - insertion 607.4 ps at SS against 595 ps, skew 194.0 ps against 100 ps (fast corner 156.2 ps)
     - fails
   * - ``make check-utilization``
     - 53.92% in the bank against 54%
     - passes
   * - ``make check-channels``
     - 10 channels, the widest 11.88 um against 12 um
     - passes
   * - ``make check-slvt``
     - 0.18% in the bank, 0.80% at the top, against 28%
     - passes
   * - ``make check-ir-split``
     - 1.742% on VDD and 1.805% on VSS in sum, against 3%
     - passes
   * - ``make check-clock-slew``
     - no clock-path slew limit in the SDC files, so sign-off's clocks check holds the 60 ps alone
     - passes
   * - ``make check-idle-power``
     - 6.13% of full load (standard cells), against 15%
     - passes
   * - ``make scan-shift-bank``, ``make scan-shift-top``
     - both bank chains and all 20 top chains shift a pattern through the final netlists
     - pass
   * - ``make check-scan-isolation``
     - 20 scan inputs reach only SI pins and scan outputs; 38,344 SE pins follow ``scan_en``
     - passes
   * - ``make check-withdrawn``
     - 54 files checked, none with ``fakeregfile_64x64``
     - passes
   * - ``make check-handoff``
     - 22 files of both levels read back
     - passes

Flat clock tree: the cause of the late banks
--------------------------------------------

Run top-18 left the cause of its flat insertion (607.4 ps) open. An sta session on top-18's routed database with sign-off's SS extraction and SDC, reporting the launch path from each bank's clock pin, gives the arrival at each bank pin through the top's bank trunk:

.. code-block:: text

   bank pin        u_bank0  u_bank1  u_bank2  u_bank3  u_bank4  u_bank5  u_bank6  u_bank7
   arrival (ps)      276.1    274.6    328.8    308.5    240.9    246.1    274.1    270.7
   registers, mean   535.4    534.0    588.8    568.2    500.1    505.4    533.6    530.1

The trunk's pass on the first global route had put the eight pins between 251 and 261 ps (FLW-0974). After detailed routing the north row's row buffer (``bank_clk_upper_1``, ``BUFx16f``) drives both of its side lines over 330 um of wire (M4 110 um, M5 51, M6 99, M7 70), where its loads lie about 204 um apart in a straight line, so the east side buffer ``bank_clk_upper_right_1`` sees 236 ps of slew and 79 ps of wire delay at its input; its own net runs 181 um to two leaf buffers 102 um apart, and ``u_bank2``'s leaf sees another 38 ps of wire. The south row's lines are shorter (the south-west pair at 241 and 246 ps). The top's own registers lie from 413 to 559 ps with a mean of 484 ps (most between 420 and 540 ps; ``u_overflow`` up to 559 ps, ``u_drain`` and ``u_steer`` up to 523 ps), and each bank's registers spread over about 40 ps. The flat tree's 100 ps of skew therefore misses on two counts, the 88 ps between the bank pins on the detailed routes and the 146 ps among the top's own registers. The trunk's balance is made on estimates that do not see the detours; a side line driven by a buffer of its own and repeated where rows allow would be the next trial, and it was not made.

ECO round at small margins
--------------------------

While the release's global route stage ran, the top's ECO stage (``make tobol_sq-eco``) was tried on a copy of run top-18's final database with sign-off's SS and FF extraction of it, at a setup margin of 5 ps and a hold margin of 3 ps (run top-17's round used 25 and 10 ps and added 1,944 cells). Its timing on sign-off's extraction reproduced sign-off's figures exactly:

.. code-block:: text

   [INFO FLW-0991] before: slow setup -25.1 ps (TNS -157.7), hold -10.8 ps (TNS -20.2); fast setup 213.0 ps (TNS 0.0), hold -15.8 ps (TNS -635.6); 77 slew and 0 capacitance violations
   repair_design: 282 slew violations, 275 buffers in 272 nets, 11 resized
   repair_timing -setup: 16 endpoints, 4 instances resized
   repair_timing -hold: 328 endpoints, 324 hold buffers
   [INFO FLW-0993] 66 repair buffers legalized more than 20 um from their place were undone
   [INFO FLW-0984] 564 cells added, 0 removed, 15 resized, 0 moved; wires of 612 nets destroyed

The round stays far smaller than top-17's, but half of it is the slew repair at the flow's 20% slew margin (282 nets against sign-off's 77 pins) and most of the rest hold buffers for endpoints between 0 and 3 ps. Its detailed route ended its first iteration with 12,473 violations and its second with 1,031, then stopped on a pin that had lost its access point, and the stage's fallback destroyed the wires of all 54,630 signal nets to route them again, as in run top-17:

.. code-block:: text

   [ERROR DRT-1231] Pin g_merge\[0\].u_merge.g_tail\[0\].stored\[19\]$_DFF_P_/D does not have access point
   [WARNING FLW-0982] DRT-1231 on 1 nets (g_merge\[0\].u_merge.merged_entry\[19\]), the wires of all 54630 signal nets destroyed, routing again

That complete reroute would have needed about 27 GB beside the release's own detailed route, so the trial was stopped there, 36 minutes after its start, and wrote no database. An ECO round on the routed top therefore needs its slew repair at sign-off's limit rather than the flow's margin, hold repair only below 0 ps, and an answer to the lost access point (the legalizer's placement of new cells beside existing pins) before it can route incrementally; none of these was tried.
