Top-17: the drain's moved cells spread, routed and signed off as a whole
=======================================================================

Run top-17 takes top-15's synthesis and floorplan (commit 49c4de1) and runs the placement hook of commit cfecdec, which spreads the drain's 1,250 moved cells over 35 rows of their own above the drain ports, then the tree, both global routes and the detailed route of the committed flow in a flow variant of its own. Placement and the tree ran on 8 threads, the global route stage on 8 and the detailed route on 14. The tree read the views of bank-9 after its tree, the routing the views of bank-9's routed base with sign-off's extraction, and the GDS and the whole sign-off run the views of bank-9's final database with sign-off's extraction.

.. code-block:: text

   [INFO FLW-0977] 469 of 471 cells from drain_ready up to the first flops moved to the north strip above the drain ports
   [INFO FLW-0978] 781 more cells moved from the south strip to the north strip
   [INFO FLW-0976] 1250 moved cells in 35 rows above the drain ports
   [INFO FLW-0979] 150 cells beside the bank rows moved to their nets in the north strip

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - top-15
     - top-16
     - top-17
   * - setup after the tree's repair
     - -4.9 ps
     - +0.1 ps
     - +0.4 ps
   * - hold buffers at the tree
     - 6,628
     - 4,010
     - 4,282
   * - overflow, first and flow's global route
     - 7, 14
     - 0, 0
     - 0, 0
   * - after the global route's repair (flow's check)
     - setup -55.1 ps, hold +7.8 ps
     - setup +1.5 ps, hold -6.7 ps, 43 slew pins
     - setup -31.9 ps (TNS -68.5 ps), hold +8.7 ps, 181 slew pins
   * - global route stage
     - 85 min
     - 80 min
     - 49 min (39 in the repair)
   * - detailed route markers after 8 iterations
     - 1,161
     - not routed
     - 10
   * - detailed route
     - 63 min on 14 threads
     - not routed
     - 37 min on 14 threads

The global route's setup repair ended on ``u_drain.bank_return_slot[2]``, whose path runs from ``u_bank6/rr_drain`` in the south row (439 ps after the bank's clock pin) through 12 repeaters to the bank return register in the north strip. On the placement's estimate the same path reads -2.8 ps. The detailed route went down to 10 markers (top-8: 80, top-15: 1,161):

.. code-block:: text

   iteration      0      1      2     3     4    5    6    7    8
   violations 29399   8292   6342   510   199   47   20   11   10

Nine of them lie in one spot of the moved cells' rows (x = 313.7 to 319.1 um, y = 205.3 to 206.6 um), the tenth at (367.7, 220.1) um: six shorts, three of them to ``VDD`` stacks on M3, and four end-of-line spacings on M2.

Whole sign-off run
------------------

``signoff run signoff/tobol_sq.toml -D variant=p17 --record -j 9`` took 36 minutes and ended ``SIGNOFF FAIL tobol_sq (not signed off): 21 passed; failed: crossings, macros, ir; open: routing, lvs, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - class
     - top-8
     - top-17
   * - setup at SS
     - -130.9 ps, 988 endpoints
     - -33.3 ps, 3 endpoints (-55.3 ps in all)
   * - hold at FF
     - -25.0 ps, 370 endpoints
     - -11.5 ps, 186 endpoints
   * - slew pins at SS
     - 90
     - 123
   * - clock slew over 60 ps at TT
     - 24 pins, worst 144.2 ps
     - 16 pins, worst 75.1 ps
   * - port register skew
     - 73.5 ps against 55.6 ps
     - passes
   * - routing markers, LVS shorts
     - 80, 6
     - 10, 4
   * - static drop, VDD and VSS
     - 1.07%, 1.04%
     - passes on VDD, 2.75% on VSS
   * - macros
     - fails (old synthesis)
     - passes; its pending row is removed
   * - DRC, structure, equivalence, gate-level simulation, power, placement, grid, levels, goals
     - pass
     - pass

The three setup misses at SS are:

.. code-block:: text

   u_core_reset_sync.sync_stage2 -> u_overflow.g_entry[1].u_store_gate.u_gate/ENA   -33.3 ps
   u_bank3 -> u_overflow.record5_full                                               -18.8 ps
   u_drain.present_slot[1] -> u_drain.g_slot[6].u_gate.u_gate/ENA                    -3.3 ps

The first is the synchronized core reset, which forces every clock gate open. It reaches the overflow entry's gate through a chain of placement buffers, among them a ``BUFx2`` with 13 loads and 212 ps, and meets a gate clocked 84 ps earlier than the registers. The hold misses at FF are scan links and short functional paths of 8 to 12 ps, such as ``u_steer.rd_sel[7]`` into the scan input of ``u_regs.u_core.log_handle[9]``. The slew misses are the scan enable's buffer tree into the overflow's flops (560 ps at ``SE``) and nets that the router took longer than the global routes.

The crossing check failed on 16 paths from ``scan_in[15:0]`` into the banks' scan inputs. Since commit 464d100 the functional mode's SDC sets a false setup path from ``scan_in``, so sign-off takes the input as asynchronous there. They are now listed as ``other`` with the reason (scan flops take D while ``scan_en`` is low, which ``make check-scan-isolation`` proves on the final netlists), and the check is taken on that reason alone.

Static drop on VSS
------------------

The worst points of ``VSS`` (19.3 mV, 2.75%) lie on the first channel row above the south banks, at y = 96.66 um and x = 220 to 240 um. Along that row the drop forms one smooth hump over each bank column, highest over the column's middle and lowest at the crossings:

.. code-block:: text

   x (um)       120   170   230   275   320   375   425   470
   VSS (mV)    11.6   3.4  19.3   5.4  15.6   3.0  12.4   1.5

The rows of the north strip 40 um above the banks read at most 6 mV. The power check of this run counts each bank with the 20.65 mW of its own run and records 193.3 mW for the top, while run top-8 recorded 26.9 mW, which suggests that its check had no bank figure and its drop left the banks' current out. Here that current flows through the top's M7 straps over each bank, which also feed the channel rows. A hump as wide as a bank column points at that shared path from the M8 straps down to the banks' M6 pins, not at one cluster of cells. ``VDD`` passes, with 14 mV at the same place. ``VSS`` has 55 bump sites in five rows against 66 in six for ``VDD`` (``signoff/tobol_sq_bumps.toml``), because its array is moved 25 um north and a sixth row would fall off the die, and a row of ``VDD`` bumps touches its straps inside the channel (y = 106.3 to 118.3 um) while the channel lies between two rows of ``VSS`` bumps (touch points at 81.3 to 93.3 and 131.3 to 143.3 um). That may explain the difference between the rails; it was not tested. The fix is open: a denser M8 and M9 mesh or more bump sites over the bank array, derived in the plan from the banks' current.

Own checks
----------

On top-17's database and sign-off's outputs of this run, with bank-9:

.. code-block:: text

   flat_timing slow func: setup WNS -39.9 ps, TNS -95.8 ps; hold WNS -3.5 ps, TNS -7.5 ps
   flat_timing fast func: setup WNS 181.5 ps, TNS 0.0 ps; hold WNS -11.5 ps, TNS -475.0 ps
   clock_tree slow func: insertion 569.3 ps at u_bank2/fl_q_age[3]$_DFF_P_/CLK (limit 595 ps)
   clock_tree slow func: skew 155.1 ps, registers from 414.2 ps at u_steer.cm_valid[7]$_SDFF_PN0_/CLK to 569.3 ps at u_bank2/fl_q_age[3]$_DFF_P_/CLK (limit 100 ps)
   check_scan_isolation: PASS, 20 scan inputs reach only SI pins (20) and scan outputs (0); 38,344 SE pins driven by scan_en through buffers
   check_channels: PASS, 8 banks, 10 channels, 0 faults, widest 11.880 um, limit 12 um
   check_slvt: PASS, tobol_sq has 392 SLVT of 51211 cells = 0.77%, limit 28% (L 50819, SL 392)
   FAIL VSS: sq_bank 0.329% + tobol_sq 2.754% = 3.083%, over 3%
   check_handoff: PASS, 22 files of sq_bank, tobol_sq read back
   check_idle_power: PASS, standard cells of 9 instances idle 6.8602 mW over load 110.9045 mW = 6.19%, limit 15%
   scan flops on chains: 38344 of 38344
   scan_shift: PASS

The flat setup miss runs from ``u_steer.dw_way[1]`` through a ``BUFx6f`` and 91 fF to ``u_bank7``'s port buffer, with 455 ps of wire delay and 1.36 ns of slew at that buffer's input, then through two ``HB4xp67`` hold cells inside the bank. The top's own sign-off run does not list that pin among its 123 slew misses, so the flat session and the top's session disagree on this net; the cause was not worked out. The rest of the flat figures are the top's own classes.

ECO stage
---------

The top's ECO stage (``make tobol_sq-eco``) gained a slew step this pass: after its repair round, every net still over 315 ps at either corner gets one buffer for its far loads, as in the bank's slew step, and a buffer that legalization moves more than 20 um from its place is undone as in the round. Its first run on this database read sign-off's extraction of the base check (``--only electrical,slack``, 7 minutes) and started from:

.. code-block:: text

   [INFO FLW-0991] before: slow setup -33.3 ps (TNS -55.3), hold -3.5 ps (TNS -7.5); fast setup 206.8 ps (TNS 0.0), hold -11.5 ps (TNS -480.5); 123 slew and 0 capacitance violations
   [INFO FLW-0993] 45 repair buffers legalized more than 20 um from their place were undone, the farthest wire29694 (BUFx10_ASAP7_75t_L) at 49.4 um from 257.7 152.8
   [INFO FLW-0984] 1944 cells added, 0 removed, 56 resized, 0 moved; wires of 1968 nets destroyed

Its detailed route of those nets went from 14,330 markers to 1,113 in two iterations, then stopped on a pin that had lost its access point, and the stage's fallback destroyed the wires of all 54,373 signal nets and routed them again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_overflow.g_search\[0\].u_search.data_q5\[12\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0982] DRT-1231 on 1 nets (_03948_), the wires of all 54373 signal nets destroyed, routing again

That route ran beside the whole sign-off run, with its OOM score raised so that the sign-off run would be kept, and the kernel ended it at 27 GB during its first iteration. The stage was started again alone, went the same way up to the same ``DRT-1231``, and then routed every net again in about half an hour on 14 threads:

.. code-block:: text

   iteration      0      1      2     3     4     5     6     7     8
   violations 30697   8581   6940  1465  1202  1148  1124  1116  1116

   [INFO FLW-0992] after round 1: slow setup 35.9 ps (TNS 0.0), hold -58.9 ps (TNS -15014.6); fast setup 327.4 ps (TNS 0.0), hold -39.5 ps (TNS -17904.1); 42 slew and 1 capacitance violations
   [INFO FLW-0988] 28 nets with a pin over 315 ps
   [ERROR EST-0104] inconsistent parasitics state

The round met setup and cut the slew misses from 123 to 42 on the global routes' estimate, but its hold figures on that estimate are far worse than the extraction it started from, and the complete reroute of a design with 1,944 more cells left 1,116 markers against the base's 10. The slew step then stopped at its first ``insert_buffer``: the round had left the parasitics on the global routes' estimate, while the step, like the bank's, expects an extraction with new nets estimated from the placement. The stage now extracts after its last round and sets that source again before the slew step, which has not been run yet.

Two conclusions follow for the next run. A round that adds some 2,000 cells to the routed top cannot be routed incrementally here, because its fallback reroutes everything and loses the base's routing quality, so the round must stay small: hold repair at a smaller margin (the base misses by 11.5 ps with a 10 ps margin already in the flow) and setup repair on the three endpoints only. The slew misses need the slew step, or a slew repair before detailed routing that covers the scan enable's tree.


Route repair
------------

The new route repair stage (``make tobol_sq-route-repair``, ``flow/tobol_sq/route_repair.tcl``) takes the routed base in a variant of its own, destroys the wires of the signal nets that the detailed route's report names, and routes them again with every other net and cell in place, for up to 16 iterations. On top-17 it ran on 14 threads in 21 minutes, most of it in the router's passes over the whole die:

.. code-block:: text

   [INFO FLW-0996] 11 signal nets of 10 markers routed again: net16799 _16140_ net16547 _02080_ _07676_ _16139_ _02083_ net18219 _29121_ _21652_ net19858

   iteration      0     1     2     3     4     5
   violations   116    28    39     2     2     0

   [INFO FLW-0997] 0 markers after the route repair

The finish stage and the GDS then ran on the repaired database in the same variant (``p17r``). Sign-off's routing, LVS, slack and electrical checks on it (``--only routing,lvs,slack,electrical``, 13 minutes) found nothing under the pending rows for routing and LVS, so both rows are removed, and read the same setup, hold and slew figures as the base:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 388 s
           fail pending/*: nothing fails under the pending row tobol_sq:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 780 s
           fail pending/*: nothing fails under the pending row tobol_sq:routing: remove the row

DRC and the rest of the checks followed in the whole run below. The route repair is now the step before the top's GDS in ``make signoff``, and the whole sign-off run judges its database.


Whole sign-off run on the repaired database
--------------------------------------------

``signoff run signoff/tobol_sq.toml -D variant=p17r --record -j 14`` judged the route repair's database with the crossing entry for ``scan_in`` and the pending rows of this revision, and replaced top-17's row figures in ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 287 s
   OPEN  slack        29 of 36 items passed, 297 s
   OPEN  clocks       14 of 16 items passed, 508 s
   OPEN  ir           1 of 2 items passed, 671 s
   SIGNOFF OPEN tobol_sq (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

What went unchecked
-------------------

The first whole run judges the routed base, the second the route repair's database; neither has an ECO stage, which did not run to the end. The shift mode's timing at the fast corner and the hold misses by class were read only from the worst paths of sign-off's reports.
