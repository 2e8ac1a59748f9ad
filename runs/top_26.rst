Run top-26: make signoff of commit df1415c again
================================================

Runs bank-16 and top-26 are ``make signoff`` from a clean checkout of commit df1415c, run again because run top-25's build folder was gone. It started at 06:28 on 15 cores. At fixed thread counts the flow repeats exactly, and this run reproduced every figure that run top-25 had logged: the bank's whole sign-off run, the top's synthesis (36,790 cells), the 66 delay chains of the tree stage (``clknet_leaf_76_core_clk_regs``: 3 registers behind 5 stages, 100 ps later, 377 to 477 ps) and the end of the global route stage.

Bank
----

Run bank-16 repeats run bank-14. The slew step found nothing to split and the whole sign-off run ended SIGNOFF PASS in 9 minutes, 56 minutes after the start:

.. code-block:: text

   [INFO FLW-0990] no violation, the eco variant is a copy of .../sq_bank/results/asap7/sq_bank/base/6_final.odb
   figures: ... synth_cells=22764 die_area_um2=8230.1 ... setup_slack_ns=0.041611 hold_slack_ns=0.00142 timed_endpoints=16742
   SIGNOFF PASS sq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top up to the detailed route
----------------------------

The top reached its global route stage 30 minutes after the start, beside the bank's routing. The delay chains' clock slew on the placement estimate, read by a probe with OpenSTA on the tree stage's database (the slew at every pin of the 66 chains and of the registers they clock, worst over both corners), is 39.2 ps at worst, at ``u_drain.bank_return_data[11]``, against sign-off's 60 ps. Run top-24's ``BUFx2`` had given 152 ps there once routed.

The global route stage took 52 minutes on 8 threads with no overflow (13.6% of the routing resources used). At the first global route the late-group pass moved all 70 late groups, among them the overflow buffer's entry 3 store gate and leaf nets at 537 to 540 ps and the merge's tail gates near 527 ps, against a mean of 484 ps. Setup and hold repair then took 2,498 s:

.. code-block:: text

   [INFO RSZ-0094] Found 1206 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4044 hold buffers.
   [INFO FLW-0975] after global routing and repair: setup -54.1 ps (TNS -1634.1), hold 7.2 ps, 10 slew and 0 capacitance violations

Hold repair began at -137.5 ps (TNS -41,710 ps) in the overflow buffer's entry 3, whose store gate and leaf nets were the latest groups at the first global route. From iteration 30 to about 2,740 of its 2,850 the worst endpoint stayed at one scan input, ``u_overflow.g_entry[3].stored_addr[11]`` (from ``u_overflow.g_search[0].u_search.query_addr[40]``), at -102.7 and then -67.9 ps, while the other endpoints were repaired. A probe on the tree stage's database read that link at +16.6 ps at FF on the placement estimate, so it went short with the late-group moves and the global route's wires.

Detailed route and route repair
-------------------------------

The detailed route took 68 minutes on 14 threads (31.4 GB at its peak) and left no marker, against 2 hours and 2 markers in run top-23:

.. code-block:: text

   iteration        0       1       2      3      4     5     6     7     8
   top-23         32,638  10,640   8,881    956    213    32    25    25     2
   top-26         35,374  11,813  10,553  1,301    227    52    38    38     0

The route repair therefore passed the route on unchanged (``FLW-0998``), and the finish stage and GDS took 8 minutes. ``make bump-sites`` wrote the committed bump sites again. The layout after the route repair:

.. image:: tobol_sq_top26_routed.png

Sign-off's slack and electrical checks on the route repair's database (``signoff run signoff/tobol_sq.toml -D variant=repair --only slack,electrical -j 8``, 153 s):

.. code-block:: text

   fail setup/func/SS: -0.046426 ns (at least 0), u_drain.bank_return_slot[1]$_DFF_P_/QN to u_drain.g_slot[5].u_gate.u_gate/ENA; 23 of 17774 endpoints miss, by 0.3632 ns in all
   fail hold/func/SS: -0.020077 ns (at least 0), g_merge[1].u_merge.head_entry[38]$_DFF_P_/QN to u_drain.bank_return_data[36]$_DFF_P_/SI; 32 of 17794 endpoints miss, by 0.2169 ns in all
   fail hold/func/FF: -0.018229 ns (at least 0), u_core_reset_sync.sync_stage2/QN to u_bank3/rst_n; 186 of 17794 endpoints miss, by 0.655 ns in all
   fail slew/func/SS: 109 pins over; worst _38820_/B1 0.3914 ns (at most 0.32), _38834_/A2 0.3912 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - sign-off on the route repair's database
     - run top-23 (delay in the ECO round)
     - run top-26 (delay in the tree stage)
   * - setup at SS
     - -68.1 ps on 153 endpoints
     - -46.4 ps on 23 endpoints
   * - hold at FF
     - -26.0 ps on 112 endpoints
     - -18.2 ps on 186 endpoints
   * - slew pins over at SS
     - 116
     - 109

The read return registers themselves now meet setup. What is left is the slots' clock gate enables from the undelayed read return slot register (-46.4 ps at ``u_drain.g_slot[5]``), one slot register (-21.7 ps) and two registers of the overflow buffer's search record (-36.7 ps at ``u_overflow.record5_way[0]``). The worst hold misses at SS are a scan link into a delayed read return register and the overflow buffer's entry 3 (whose clock was the latest at the first global route), and at FF the synchronized reset into ``u_bank3`` and the drain's handle registers.

ECO rounds
----------

The first round (``make tobol_sq-eco`` on 14 threads, files of commit df1415c) started from sign-off's extraction of the route repair, whose figures it read exactly. One swap pass met setup, and the round took 54 minutes, most of it the complete reroute, which ended without a marker (34,897 ... 26, 26, 0 over nine iterations):

.. code-block:: text

   [INFO FLW-0991] before: slow setup -46.4 ps (TNS -363.2), hold -20.1 ps (TNS -216.9); fast setup 188.4 ps (TNS 0.0), hold -18.2 ps (TNS -717.9); typical setup 135.7 ps (TNS 0.0), hold -13.1 ps (TNS -94.0); 140 slew and 0 capacitance violations
   [INFO FLW-0938] swap pass 1: setup 10.1 ps on sign-off's extraction
   [INFO RSZ-0046] Found 263 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [WARNING FLW-0985] clock net u_overflow.g_entry[3].u_store_gate.gated_clk is over the slew threshold and is left to the tree
   [INFO FLW-0984] 316 cells added, 0 removed, 27 resized, 66 swapped in flavour, 0 moved; wires of 338 nets destroyed
   [INFO FLW-0934] the wires of all 58008 signal nets destroyed, routed again on their guides

Sign-off's slack and electrical checks on it:

.. code-block:: text

   fail setup/func/SS: -0.081744 ns (at least 0), u_bank7/rk_port to g_merge[1].u_merge.overflow_younger$_DFF_P_/D; 2 of 17774 endpoints miss, by 0.1407 ns in all
   fail hold/func/SS: -0.010769 ns (at least 0), u_steer.g_load_bus[1].bus_age[7]$_DFF_P_/QN to u_overflow.g_search[1].u_search.query_age[7]$_DFF_P_/D; 1 of 17794 endpoints miss, by 0.01077 ns in all
   fail hold/func/FF: -0.007378 ns (at least 0), ...; 17 of 17794 endpoints miss, by 0.03887 ns in all
   fail slew/func/SS: 79 pins over; worst _57441_/A 0.6153 ns (at most 0.32), _56748_/A 0.615 ns (at most 0.32)

The drain now meets setup. Among the 79 slew pins are the seven leaf buffer inputs of the overflow buffer's entry 3 store gate at 375 ps, which the rounds leave to the tree (``FLW-0985``). A probe with OpenSTA on the round's database and sign-off's extraction found the cause. At the first global route the late-group pass had moved that gate's six late leaf nets onto the earliest net of the gate's own tree, the gate's output, so the wrapper's ``ICGx1`` drove six ``BUFx8`` spread over 70 um (30.3 fF):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description (slow corner)
     30.3  374.4  170.4  533.9 ^ u_overflow.g_entry[3].u_store_gate.u_gate/GCLK (ICGx1_ASAP7_75t_L)
     17.7   49.3   91.3  625.3 ^ clkbuf_3_6__f_u_overflow.g_entry[3].u_store_gate.gated_clk/Y (BUFx8_ASAP7_75t_L)
            52.1    6.4  631.7 ^ u_overflow.g_entry[3].stored_addr[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Entry 3's registers were thus clocked at 632 ps at SS, past the specification's 595 ps of insertion, and they are the ones that held the global route stage's hold repair. The same probe with an ``ICGx4`` in the gate's place read 101 ps of slew at the leaf inputs (68 ps at TT) and the registers at 491 ps, with the scan links out of entry 3 then 32 ps short of hold at FF, which the round's hold repair takes up.

The second round's size session then crashed OpenSTA at its first candidate list (signal 11 on one thread, a vector bound assertion on 14), whose worst paths start at ``u_bank7/rk_port``. With the paths read out in full before their pins are queried (commit c2c91ac) it upsized 5 buffers (-81.7 to -74.0 ps), and the round's swap passes stopped at -4.0 ps. That round was stopped during its route, since its database would keep the gate's slew.

The rounds now upsize such a gate in place ahead of their repair (``TOP_ECO_GATE_SLEW_PS`` 304 ps, ``TOP_ECO_GATE_CELL``, commit 89bb42e), and the first round ran again from the route repair with that commit:

.. code-block:: text

   [INFO FLW-0879] clock gate u_overflow.g_entry[3].u_store_gate.u_gate from ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_L, 377.5 ps at its loads
   [INFO FLW-0938] swap pass 1: setup 10.1 ps on sign-off's extraction
   [INFO RSZ-0046] Found 249 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0984] 305 cells added, 0 removed, 28 resized, 66 swapped in flavour, 0 moved; wires of 321 nets destroyed

The gate's ``FLW-0985`` warning is gone from the round's slew repair, and its hold repair needed 26 buffers against 20 before. Its complete reroute ended its nine iterations at 38 markers (35,271, 12,029, 10,094, 1,183, 226, 97, 54, 38, 38), where the first attempt had ended at none, and its marker repair (34 signal nets, up to 16 iterations, each a pass over the whole die) was running at 12:00, when this record was written. The round therefore has no routed result or sign-off figure here.

Not checked
-----------

- The top's whole sign-off run, the hand-off views, the own checks (``make own-checks``, scan shift of the top, scan isolation) and the flat checks (``make flat-timing``, ``make clock-tree-check``) did not run on the current RTL's layout, so the flat clock tree's and flat timing's figures of run top-21 were not measured again. The entry 3 registers' 632 ps at SS before the gate's upsize would have made the flat insertion worse; after it they read 491 ps in the probe.
- The delay chains' clock slew was read on the placement estimate only (39.2 ps), not on the routed layout, whose clock slew sign-off's clocks check reads in the whole run.
- ``make signoff`` ran from the clean checkout up to the second round; the rounds after the mends were started by hand with the same commands, in the same build folder.

Next
----

- Read the first round's routed result and its sign-off step, then the second round, its step with the routing check, the third round and the whole sign-off run of the top, which the run's driver runs in that order in its build folder, followed by the hand-off views and every own check.
- The late-group pass itself still hangs a gate's leaf buffers on the gate's output. Sizing the gate where the pass does that, in the global route stage, would also spare its hold repair the entry 3 stall, but needs a layout from that stage.
