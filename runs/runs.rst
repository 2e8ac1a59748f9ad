Runs
====

Each row is one flow run that decided something. WNS, TNS and hold are at the slow corner (hold at the fast corner) with 5% OCV, the specification's uncertainty and, before the clock tree, ideal clocks. Figures that rest on the fakeregfile views are estimates, because the macro has a typical view only.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - bank-1
     - ``sq_bank``
     - detailed placement
     - +65.3
     - 0
     - -11.8 (before hold repair)
     - not routed
     - not routed
     - core 87.21 um square, 54.3% with the hold room
     - `bank-1 <bank_1.rst>`_
   * - top-1
     - ``tobol_sq``
     - detailed placement; trial global route on a stand-in
     - -13.7
     - -1,199
     - +10.9 (before hold repair)
     - 121,448 (stand-in placement)
     - not routed
     - die 431.46 x 215.73 um
     - `top-1 <top_1.rst>`_
   * - bank-2
     - ``sq_bank``
     - detailed placement
     - +75.1
     - 0
     - -12.1 (before hold repair)
     - not routed
     - not routed
     - core 88.29 um square, 53.5% at global placement
     - `bank-2 <bank_2.rst>`_
   * - top-2
     - ``tobol_sq``
     - detailed placement
     - +0.9
     - 0
     - +30.6 (slow corner, before hold repair)
     - not routed
     - not routed
     - die 435.78 x 217.89 um
     - `top-2 <bank_2.rst>`_
   * - bank-3
     - ``sq_bank``
     - clock tree; stopped in global routing
     - -144.6 after the tree (root gate enable)
     - -1,166
     - +10.0 after repair (1,385 hold buffers)
     - 0 (first global route)
     - not routed
     - core 88.29 um square
     - `bank-3 <bank_3.rst>`_
   * - bank-4
     - ``sq_bank``
     - global routing failed (GRT-0232, 3 overflows after repair)
     - +8.7 after the tree
     - 0
     - +10.0 after repair
     - 3 (incremental, 25% adjustment)
     - not routed
     - core 88.29 um square
     - `bank-3 <bank_3.rst>`_, `bank-5 <bank_5.rst>`_
   * - bank-5
     - ``sq_bank``
     - GDS and a whole sign-off run
     - -34.9 (sign-off, SS, 28 endpoints)
     - -386
     - +4.7 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - core 88.29 um square, 55.0%
     - `bank-5 <bank_5.rst>`_
   * - bank-5 ECO
     - ``sq_bank``
     - one ECO round on bank-5's routed database, GDS, a whole sign-off run (OPEN: electrical)
     - +14.3 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0 (router and deck); 13 slew misses
     - core 88.29 um square, 55.3%
     - `bank-5 <bank_5.rst>`_ (ECO section)
   * - bank-5 second ECO stage
     - ``sq_bank``
     - slew splits on the ECO database, GDS, a whole sign-off run: SIGNOFF PASS (28 passed)
     - +14.5 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0 (router and deck); 0 slew misses (worst 319.8 ps)
     - core 88.29 um square, 55.34%
     - `bank-5 <bank_5.rst>`_ (second ECO stage)
   * - top-3
     - ``tobol_sq``
     - global route; detailed routing stopped at 60% of its first iteration (164,524 violations)
     - -436 after the tree (flow)
     - -1,611,081 (flow)
     - 9,939 hold buffers
     - 83,933 (kept)
     - not routed
     - die 459.54 x 229.77 um
     - `top-3 <top_3.rst>`_
   * - top-4
     - ``tobol_sq``
     - global route; detailed routing stopped at 80% of its first iteration (161,279 violations)
     - -144 after the tree (flow)
     - not recorded
     - 7,140 hold buffers
     - 36,177 (kept)
     - not routed
     - die 543.78 x 271.89 um
     - `top-4 <top_4.rst>`_
   * - top-5
     - ``tobol_sq``
     - global route; detailed routing still in its second iteration at the landing (98,469 violations after the first, 59 minutes on 8 threads)
     - -256 after the tree (flow)
     - -75,515 (flow, the repair log's StTNS)
     - 9,768 hold buffers
     - 19,327 (kept)
     - not routed
     - die 543.78 x 271.89 um
     - `top-5 <top_4.rst>`_
   * - top-6
     - ``tobol_sq``
     - routed (8 detailed-routing iterations, 137 minutes), GDS, a whole sign-off run (SIGNOFF FAIL: 22 passed, LVS among them)
     - -195.6 (sign-off, SS, ``scan_out[9]``)
     - -83,690 (1,190 endpoints)
     - -21.4 (sign-off, FF)
     - 0
     - 13 router markers; 51,759 deck markers (V6 spacing in the power grid)
     - die 543.78 x 271.89 um
     - `top-6 <top_6.rst>`_
   * - bank-6
     - ``sq_bank``
     - routed (0 violations), whole sign-off run on the base (SIGNOFF FAIL: 26 passed, slack and electrical failed); first ECO stage stuck at 1,696 and then 1,472 router markers
     - -75.6 (sign-off, SS, base); -6.9 after the ECO round
     - -2,741 (84 endpoints, base)
     - +4.6 (sign-off, FF, base)
     - 0 (usage 47.4%)
     - 0 on the base; 1,696 router markers on the ECO stage
     - die 90.72 um square; 53.29% on the base
     - `bank-6 <bank_6.rst>`_
   * - top-7
     - ``tobol_sq``
     - routed (8 detailed-routing iterations, 134 minutes), GDS with the bank's base, a whole sign-off run (SIGNOFF FAIL: 19 passed)
     - -159.6 (sign-off, SS)
     - -2,136 (57 endpoints)
     - -60.1 (sign-off, FF, 991 endpoints)
     - 0 (usage 11.8%)
     - 49 router markers, 7 shorts in LVS, 1 deck marker (M3 corner spacing)
     - die 549.18 x 274.59 um
     - `top-7 <top_7.rst>`_
   * - bank-7
     - ``sq_bank``
     - routed (0 violations), whole sign-off run (SIGNOFF FAIL: 26 passed; every timing check passed, electrical and an unused pending row failed)
     - +26.5 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0
     - die 90.72 um square; 54.30%
     - `bank-7 <bank_7.rst>`_
   * - bank-8
     - ``sq_bank``
     - routed (0 violations), slew step on the base, whole sign-off run: SIGNOFF PASS (28 checks)
     - +42.5 (sign-off, SS)
     - 0
     - +1.7 (sign-off, FF)
     - 0
     - 0
     - die 90.72 um square; 53.80%
     - `bank-8 <bank_8.rst>`_
   * - top-8
     - ``tobol_sq``
     - routed (8 detailed-routing iterations, 129 minutes on 10 threads), GDS with bank-8's, a whole sign-off run (SIGNOFF FAIL: 20 passed)
     - -130.9 (sign-off, SS, ``drain_ready``)
     - -34,410 (988 endpoints)
     - -25.0 (sign-off, FF, 370 endpoints)
     - 0 (usage 13.2%)
     - 80 router markers, 6 shorts in LVS; DRC passes
     - die 549.18 x 274.59 um
     - `top-8 <top_8.rst>`_

   * - top-9
     - ``tobol_sq``
     - tree stage, stopped by its hold repair (RSZ-0060 at 10,463 buffers, hold margin 35 ps); two placements of the drain's skid register beside it
     - -92.4 after placement (first skid form), -268.8 (second form)
     - not read
     - -102.0 (tree stage, scan input)
     - not routed
     - not routed
     - die 549.18 x 274.59 um
     - `top-9 <top_9.rst>`_
   * - top-10
     - ``tobol_sq``
     - global route, stopped in its repair; two placements of the drain's ready logic beside it (top-10m, top-10n)
     - +1.6 after placement (ideal clocks), +7.8 after the tree
     - not read
     - -101.8 after the tree (``u_drain.drain_valid``)
     - 8,692 (south strip under the drain ports)
     - not routed
     - die 549.18 x 274.59 um
     - `top-10 <top_10.rst>`_
   * - top-11
     - ``tobol_sq``
     - first global route (a trial on top-10's placement and a run from global placement), stopped there
     - +0.7 after placement (ideal clocks), +0.5 after the tree
     - not read
     - -125.4 after the tree (scan input, late leaves), about 12,800 hold buffers
     - 2,875 in the trial (channel between the rows, x = 275 to 400 um)
     - not routed
     - die 549.18 x 274.59 um
     - `top-11 <top_11.rst>`_
   * - top-12
     - ``tobol_sq``
     - first global route, stopped there
     - +0.8 after placement (ideal clocks), +4.6 after the tree
     - not read
     - +10.0 after the tree (all repaired, 4,746 hold buffers)
     - 5,818 (channel between the rows, the skid register's nets)
     - not routed
     - die 549.18 x 274.59 um
     - `top-12 <top_12.rst>`_
   * - top-13
     - ``tobol_sq``
     - global route and its repair; detailed routing started
     - +3.3 after placement (ideal clocks), +0.9 after the global route's repair
     - 0.0 after the global route's repair
     - -24.4 after the global route's repair, worst of the flow's two corners (``u_bank3/ins_valid``)
     - 0 (first global route 12)
     - not routed yet
     - die 549.18 x 274.59 um
     - `top-13 <top_13.rst>`_
   * - bank-9
     - ``sq_bank``
     - routed from a clean checkout (0 violations), slew step (no net over), whole sign-off run: SIGNOFF PASS (28 checks)
     - +35.4 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0
     - die 90.72 um square; 53.92%
     - `bank-9 <bank_9.rst>`_
   * - top-14
     - ``tobol_sq``
     - placement from a clean checkout, stopped in the tree stage
     - -51.7 after placement (ideal clocks, the drain's registers left in the south strip)
     - not read
     - not read
     - not routed
     - not routed
     - die 549.18 x 274.59 um
     - `top-14 <top_14.rst>`_
   * - top-15
     - ``tobol_sq``
     - detailed route (8 iterations, 63 minutes on 14 threads); no GDS or sign-off
     - +4.2 after placement (ideal clocks), -55.1 after the global route's repair (``u_drain.bank_return_slot``)
     - -780.4 after the global route's repair
     - +7.8 after the global route's repair, worst of the flow's two corners
     - 14 (first global route 7)
     - 1,161 router markers, all at the drain's moved cells at the foot of the north strip
     - die 549.18 x 274.59 um
     - `top-15 <top_15.rst>`_
   * - top-16
     - ``tobol_sq``
     - global route and its repair
     - +1.8 after placement (ideal clocks), +0.1 after the tree, +1.5 after the global route's repair
     - 0 after the global route's repair
     - -6.7 after the global route's repair, worst of the flow's two corners with its inputs 30 ps early
     - 0 (first global route 0)
     - not routed
     - die 549.18 x 274.59 um
     - `top-16 <top_16.rst>`_
   * - top-17
     - ``tobol_sq``
     - whole sign-off run on the routed base (SIGNOFF FAIL, 21 passed)
     - -33.3 at SS (sign-off, 3 endpoints)
     - -55.3
     - -11.5 at FF (sign-off, 186 endpoints)
     - 0 (first global route 0)
     - 10 router markers, 4 LVS shorts; DRC passes
     - die 549.18 x 274.59 um, 7,122 um2 of top cells
     - `top-17 <top_17.rst>`_
   * - top-17 repaired
     - ``tobol_sq``
     - whole sign-off run on the route repair's database (SIGNOFF OPEN, 25 passed)
     - -33.3 at SS (sign-off, 3 endpoints)
     - -55.3
     - -11.5 at FF (sign-off, 186 endpoints)
     - 0 (first global route 0)
     - 0 router markers, LVS passes
     - die 549.18 x 274.59 um
     - `top-17 <top_17.rst>`_
   * - bank-10
     - ``sq_bank``
     - ``make signoff`` from a clean checkout (SIGNOFF PASS, 27 checks; ``--release`` PASS, 28)
     - +35.4 at SS (sign-off)
     - 0
     - +1.9 at FF (sign-off)
     - 0
     - DRC and LVS pass
     - 90.72 um square, 53.92%
     - `top-18 <top_18.rst>`_
   * - top-18
     - ``tobol_sq``
     - ``make signoff`` from a clean checkout, continued from the global route; whole sign-off run on the route repair's database (SIGNOFF FAIL, 24 passed, on the IR row only; open slack, clocks, electrical)
     - -25.1 at SS (sign-off, 15 endpoints)
     - -157.7
     - -15.8 at FF (sign-off, 90 endpoints)
     - 29 (first global route), 20 (flow's)
     - 4 router markers, 0 after the route repair; DRC and LVS pass
     - die 549.18 x 274.59 um, 7,414 um2 of top cells
     - `top-18 <top_18.rst>`_
   * - bank-11
     - ``sq_bank``
     - release 1.0, ``make signoff`` from a clean checkout (SIGNOFF PASS, 28 checks; ``--release`` PASS, 29)
     - +35.4 at SS (sign-off)
     - 0
     - +1.9 at FF (sign-off)
     - 0
     - DRC and LVS pass
     - 90.72 um square, 53.92%
     - `top-19 <top_19.rst>`_
   * - top-19
     - ``tobol_sq``
     - release 1.0, ``make signoff`` from a clean checkout to its end; whole sign-off run on the route repair's database (SIGNOFF OPEN, 26 passed; open slack, clocks, electrical; ``--release`` FAIL, 27 passed)
     - -25.1 at SS (sign-off, 15 endpoints)
     - -157.7
     - -15.8 at FF (sign-off, 90 endpoints)
     - 29 (first global route), 20 (flow's)
     - 4 router markers, 0 after the route repair; DRC and LVS pass
     - die 549.18 x 274.59 um, the same database as top-18
     - `top-19 <top_19.rst>`_
   * - top-20
     - ``tobol_sq``
     - five trials of the ECO stage on release 1.0's route repair database; the best (trial 5) judged by sign-off's slack, clocks, electrical and routing checks only (not signed off as a whole)
     - -2.1 at SS (sign-off, 1 endpoint)
     - -2.1
     - -7.5 at FF (sign-off, 6 endpoints)
     - not rerun (the release's guides)
     - 0 router markers after the complete reroute, 1 M3 corner spacing in sign-off's routing check (trials 2 and 4, which kept the other wires: 348 and 146 router markers)
     - die 549.18 x 274.59 um, 240 cells added to run top-19's database
     - `top-20 <top_20.rst>`_
   * - top-21
     - ``tobol_sq``
     - three ECO rounds on release 1.0's route repair database (the first is trial 5 of record top-20), whole sign-off run on the third: SIGNOFF PASS, 29 checks
     - +12.0 at SS (sign-off)
     - 0
     - +0.4 at SS, +3.0 at FF (sign-off)
     - not rerun (the release's guides)
     - no router marker; routing, LVS and DRC pass
     - die 549.18 x 274.59 um, 419 cells added to run top-19's database in all
     - `top-21 <top_21.rst>`_
   * - bank-12
     - ``sq_bank``
     - ``make signoff`` from a clean checkout of commit f47a2f5, the RTL with the bad-commit mends; the slew step met DRT-1231 and routed every net again; whole sign-off run SIGNOFF FAIL, 27 passed, failed on electrical (7 slew pins)
     - +27.4 at SS (sign-off; routed base +25.0)
     - 0
     - +6.0 (sign-off; routed base +5.1)
     - 0
     - 140 router markers after the complete reroute, routing, DRC and LVS pass in sign-off
     - 90.45 um square
     - `top-22 <top_22.rst>`_
   * - bank-13
     - ``sq_bank``
     - run bank-12's routed base with the slew step retrying on DRT-1231 (commit ac3fc7e); whole sign-off run SIGNOFF PASS, 28 checks
     - +24.9 at SS (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 140 router markers; routing, DRC and LVS pass in sign-off
     - 90.45 um square, 53.73%
     - `top-22 <top_22.rst>`_
   * - top-22
     - ``tobol_sq``
     - the same ``make signoff``: global route stage in 58 minutes, detailed route to 3 markers; continued by hand with run bank-13's views at commit 60c67ec: route repair (retrying on DRT-1231) to 9 markers, sign-off's slack, electrical and routing checks on it, first ECO round under way; no whole sign-off run
     - -56.2 at SS on 72 endpoints (sign-off, route repair's database; flow's estimate after the global route stage +7.0)
     - -1,090.3 (sign-off, SS)
     - -11.4 at FF on 151 endpoints (sign-off, route repair's database; flow's estimate +8.2, 3,505 hold buffers)
     - 0 (both global routes)
     - 3 markers after the detailed route, 9 after the route repair; sign-off's routing check passes; 143 slew pins over at SS
     - die 548.10 x 274.05 um
     - `top-22 <top_22.rst>`_
   * - bank-14
     - ``sq_bank``
     - ``make signoff`` from a clean checkout of commit 0a333fc, where a commit takes only an uncommitted entry; the routed base passed sign-off's slack and electrical checks, so the slew step left it as it was; whole sign-off run SIGNOFF PASS, 27 checks (lock not applicable in the clone)
     - +41.6 at SS (sign-off)
     - 0
     - +1.4 at FF (sign-off)
     - 0
     - 0 router markers; routing, DRC and LVS pass in sign-off
     - 90.72 um square, 53.59%
     - `top-23 <top_23.rst>`_
   * - top-23
     - ``tobol_sq``
     - the same ``make signoff``: global route stage 67 minutes, detailed route 2 hours to 2 markers, route repair to none, sign-off's slack and electrical checks on it; then by hand at commit 06c513b the first ECO round with a clock delay on the drain's return, skid and slot gate registers, stopped in its complete reroute (5,699 router violations after its seventh pass, 2 hours 48 minutes); no whole sign-off run
     - -68.1 at SS on 153 endpoints (sign-off, route repair's database; flow's estimate after the global route stage -163.6; +5.3 on sign-off's extraction after the round's swap passes)
     - -3,028.0 (sign-off, SS)
     - -26.0 at FF on 112 endpoints (sign-off, route repair's database; flow's estimate +7.6, 3,418 hold buffers; 1,928 more in the round)
     - 0 (both global routes)
     - 2 markers after the detailed route, none after the route repair; 116 slew pins over at SS
     - die 549.18 x 274.59 um; 4,600 cells added in the round
     - `top-23 <top_23.rst>`_
   * - top-24
     - ``tobol_sq``
     - first ECO round again on run top-23's route repair (commit 975d554): clock delay on the drain's read return and skid registers only, six swap passes, 631 hold buffers, every signal net routed again (2 hours 10 minutes); sign-off's slack and electrical checks on it; second round under way; no whole sign-off run
     - -107.8 at SS on 13 endpoints (sign-off, round 1; one load address net behind a repair buffer); the drain's worst -5.8
     - -236.1 (sign-off, SS)
     - -59.7 at FF on 82 endpoints, -74.4 at SS on 38 (sign-off, round 1; scan links into the delayed registers)
     - 0
     - 14 Recheck markers on one scan enable net after the reroute and 16 repair iterations; 65 slew pins over at SS
     - die 549.18 x 274.59 um; 1,401 cells added in the round
     - `top-24 <top_24.rst>`_
   * - bank-15
     - ``sq_bank``
     - ``make signoff`` from a clean checkout of commit df1415c; as run bank-14, the slew step left the routed base as it was; whole sign-off run SIGNOFF PASS, 27 checks (lock not applicable in the clone), recorded in the clone only
     - +41.6 at SS (sign-off)
     - 0
     - +1.4 at FF (sign-off)
     - 0
     - 0 router markers; routing, DRC and LVS pass in sign-off
     - 90.72 um square
     - `top-25 <top_25.rst>`_
   * - top-25
     - ``tobol_sq``
     - the same ``make signoff``, with the drain's clock delay built in the tree stage (66 chains of five stages, about 100 ps) and its global route stage; the session ended during the detailed route, and the build folder did not survive
     - -54.1 at SS on 78 endpoints (flow's estimate after the global route stage, ``u_drain.bank_return_sequence[3]``)
     - -1,634.1 (flow's estimate)
     - +7.2 (flow's estimate; 8,181 hold buffers in the tree stage, 4,044 in the global route stage)
     - not read
     - not routed
     - die 549.18 x 274.59 um; 36,790 cells after synthesis
     - `top-25 <top_25.rst>`_
   * - bank-16
     - ``sq_bank``
     - ``make signoff`` from a clean checkout of commit df1415c again; as run bank-14, whole sign-off run SIGNOFF PASS, 27 checks, 39 minutes after the start; ``make scan-shift-bank`` and ``make check-withdrawn`` pass
     - +41.6 at SS (sign-off)
     - 0
     - +1.4 at FF (sign-off)
     - 0
     - 0 router markers; routing, DRC and LVS pass in sign-off
     - 90.72 um square
     - `top-26 <top_26.rst>`_
   * - top-26
     - ``tobol_sq``
     - the same ``make signoff``: global route stage 52 minutes, detailed route 68 minutes to no marker, route repair passed it on, sign-off's slack and electrical checks on it; first ECO round (54 minutes) and its step; second round's size session crashed OpenSTA (mended, commit c2c91ac); the entry 3 clock gate's slew mended in the rounds (commit 89bb42e) and the first round run again; its complete reroute at 38 markers and its marker repair running when recorded; no whole sign-off run
     - -46.4 at SS on 23 endpoints (sign-off, route repair's database; flow's estimate after the global route stage -54.1); first round: +10.1 on sign-off's extraction after its swap pass, -81.7 after its route without the gate upsize
     - -363.2 (sign-off, route repair)
     - -18.2 at FF on 186 endpoints (sign-off, route repair; 8,181 hold buffers in the tree stage, 4,044 in the global route stage); first round without the gate upsize: -7.4 at FF on 17
     - 0 (global route stage)
     - 0 markers after the detailed route; 109 slew pins over at SS (sign-off, route repair); 79 after the first round without the gate upsize, 7 of them the entry 3 gate's leaf buffers
     - die 549.18 x 274.59 um; 36,790 cells after synthesis
     - `top-26 <top_26.rst>`_
