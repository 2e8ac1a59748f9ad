bank-5: the bank routed, streamed and through its first whole sign-off run
==========================================================================

Run bank-5 is run bank-4's placement (the request valids at 450 ps, ``scan_en`` at 300 ps in the flow) with the macros' port clock gates upsized to ``ICGx4`` before the tree. The tree, global and detailed routing, fill and GDS ran with ``make sq_bank-final`` on 8 threads, beside other jobs, in about 90 minutes, of which detailed routing took 63.

.. code-block:: text

   [INFO FLW-0951] 12 clock gates of macros upsized to ICGx4_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 1302 hold buffers.
   [INFO DRT-0199]   Number of violations = 15405.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first try at routing (run bank-4, with the platform's 25% layer adjustment) had no overflow in the first global route, but the incremental route after timing repair stopped on three overflows at the north-east pins (GRT-0232). At 18% it routed without one.

``signoff run signoff/sq_bank.toml`` then ran every check:

.. code-block:: text

   PASS  equiv, lvs, drc (0 beyond the stock markers), crossings, gatesim, coverage, bench, power, ir, routing,
         placement, grid, macros, clocks, constrained, exceptions, parasitics, corners, design, rtl, lock
   FAIL  slack        setup/func/SS: -0.034908 ns, fl_q_age[3] to u_filter.counter[81]; 28 of 8187 endpoints miss
   FAIL  electrical   slew/func/SS: 227 pins over; worst u_entries.entry_ptag[292]/SI 0.6483 ns (at most 0.32)
   FAIL  mutants      all: 23 of 30 caught (at least 85%)
   FAIL  structure    ia_way[2], rr_way[2] constant (the top way bit at four ways), now listed under [[allow]]
   FAIL  sdc          clk had no [[timing.port]] driver entry, now given
   FAIL  size         the pending row on the locked size no longer failed, now kept as a project row
   ERROR record       runs/signoff.csv has no row yet

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -34.9 / +110.1 / +144.5 ps
   * - hold slack, func, SS / TT / FF
     - +28.2 / +17.1 / +4.7 ps
   * - setup slack, shift, SS
     - +4.33 ns
   * - clock latency (mean at the registers, SS) and skew
     - 253 ps, 33 ps
   * - placed cells, cell area, utilization (sign-off's figure)
     - 25,339 cells, 3,646 um2, 55.0%
   * - power on the workload's load window
     - 20.8 mW (macros 8.4 mW, clock 4.5 mW, leakage 0.8 mW)
   * - static IR drop
     - 0.37% (2.6 mV), against the bank's 2%
   * - detailed router violations, DRC
     - 0, 0

The setup misses run from the flush age registers through the age compare into the filter counters, and the slew misses are scan links and heavily loaded ``QN`` pins of ``SDFHx1`` flops that the routed wires made longer than the placement estimate. Both are the work of the ECO stage on the routed database. Utilization is 55.0%, by sign-off's figure and by the project's own check alike, over the specification's 54%, because the core was sized for the hold buffers but not for the clock tree and the other repair buffers. The bank's mutant draw differs from the top's and needs more directed cases in the bank.

ECO on the routed bank
----------------------

``make sq_bank-eco`` reads bank-5's final database with sign-off's SS and FF extraction of it, repairs it, legalizes only the new and resized cells, destroys the wires of the nets whose pins changed or moved, and routes them again (incremental global route, then detailed route). Its own timing scales the signal wires of repaired nets by 1.3, the median ratio of extracted to estimated capacitance here. The result is the flow variant ``eco``, which ``signoff/sq_bank.toml`` names.

.. list-table::
   :header-rows: 1

   * - trial
     - setup margin, rounds
     - result
   * - 1
     - 10 ps, 1
     - own timing -0.6 ps setup and 9 slew misses; sign-off on that extraction about -16 ps
   * - 2
     - 10 ps, 2
     - the second round made setup worse (-8.6 ps in its own timing)
   * - 3
     - 25 ps, 1
     - 216 cells added, 15 resized, 267 nets routed again with 0 router violations; own timing +20.9 ps setup, +9.5 ps hold at FF, 13 slew misses
   * - 4
     - 25 ps, 2, slew margin 20%
     - 522 cells added and 1,024 nets routed again in the first round; 15,500 router violations after the second of its iterations, stopped after 95 minutes for time

Trial 3 is now the default (``mk/eco.mk``). The whole sign-off run on its database passed setup for the first time (+14.3 ps at SS, +9.87 ps hold at FF) and left 13 slew misses, but failed three layout checks that bank-5 had passed:

.. code-block:: text

   FAIL  routing      rules/Min_Area/M2: 6474 ...; rules/Corner_Spacing/M3: 3038 ...
   FAIL  drc          rule/V1.M2.EN.2: 11967 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  lvs          gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 37.056 35.595 um
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO script had extracted its result with OpenRCX for its own figures and written the database after that, so the router's patches (minimum-area and via-enclosure fills) were lost. Each routed round now writes the database before its extraction (``flow/sq_bank/eco.tcl``), and trial 3 was run again with that order.

The second run of trial 3 gave the same repair (216 cells added, 15 resized, 0 router violations, 36 minutes on 6 threads), and the whole sign-off run on its database ended SIGNOFF OPEN: 26 checks pass, among them slack, routing, drc, lvs, equiv, rtl, gatesim, power and ir, and only electrical stays open on its pending row.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   fail slew/func/SS: 13 pins over; worst ins_q_ptag[2]$_DFF_P_/D 0.5226 ns (at most 0.32), u_entries.entry_ptag[292]$_DFFE_PP_/SI 0.4278 ns
   SIGNOFF OPEN sq_bank (not signed off): 26 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - bank-5
     - bank-5 after the ECO
   * - setup slack, func, SS / TT / FF
     - -34.9 / +110.1 / +144.5 ps
     - +14.3 / +109.1 / +143.0 ps
   * - hold slack, func, SS / TT / FF
     - +28.2 / +17.1 / +4.7 ps
     - +30.1 / +17.8 / +9.9 ps
   * - slew misses at SS
     - 227
     - 13
   * - placed cells, cell area, utilization
     - 25,339 cells, 3,646 um2, 55.0%
     - 25,555 cells, 3,667 um2, 55.3%
   * - power on the workload's load window, static IR drop
     - 20.8 mW, 0.37%
     - 20.8 mW, 0.40%

The 13 slew misses are on nets that the router took round the register files, longer than the repair estimated from the placement; the worst, ``ins_q_ptag[2]``, is a request input's net. They need a round that sees the routed result or buffers placed along the routed path. Trial 5 (``make sq_bank-eco2``) repaired trial 3's database once more on sign-off's extraction of it: repair_design buffered 10 of the nets (8 buffers) and hold repair added 5, 24 nets were routed again (0 router violations after 47 minutes on 6 threads), and its own timing on its OpenRCX extraction still counted 9 slew misses of 13. It was not taken for the bank's final database, and was not run through sign-off. The utilization of 55.3% stays over the specification's 54% (``make check-utilization``).


Second ECO stage: slew splits
-----------------------------

The whole sign-off run on the ECO database left 13 slew misses at SS (3 at TT, 2 at FF):

.. code-block:: text

   fail slew/func/SS: 13 pins over; worst ins_q_ptag[2]$_DFF_P_/D 0.5226 ns (at most 0.32),
        u_entries.entry_ptag[292]$_DFFE_PP_/SI 0.4278 ns (at most 0.32)

Each failing net was read in the routed database with sign-off's SS extraction. The router had detoured them across the bank to two to four times their pin-to-pin distance, and the base database has the same routes. ``ins_q_ptag[2]`` runs 212 um from its input buffer (BUFx2) to a flop 54 um away (44 fF), and even a BUFx16f gave 391 ps on that wire. The scan link into ``entry_ptag[292]`` runs 189 um (39 fF) from an ``SDFHx2``. The others are ``SDFHx1`` ``QN`` pins driving 97 to 123 um of wire. A repair round on them (trial 5 above) left 9, because its buffers were placed from the estimate and then routed round again.

The second stage (``make sq_bank-eco2``) no longer repairs. Each net with a pin over 315 ps (5 ps under the kit's limit, because new wires change their neighbours' coupling) gets one ``BUFx6f`` for its loads more than 20 um from the driver, halfway along a route over 150 um and beside the driver otherwise, and only the split nets are routed again (``eco_slew_round`` in ``flow/lib/eco.tcl``).

.. code-block:: text

   slew step at 315 ps: 20 nets split by BUFx6f_ASAP7_75t_L, 40 nets rerouted, 0 routing violations, 2453 s
     net416 (BUFx2_ASAP7_75t_L, 1 far loads, 212 um routed): buffer at 36.1 61.4 um, worst slew 522.6 ps before,
       61.4 ps on the driver's side and 43.2 ps on the buffer's after
   pass slew/func/SS 0 pins over; worst u_entries.entry_mask[115]$_DFFE_PP_/SI 0.3198 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - first ECO stage
     - second stage
   * - slew pins SS / TT / FF
     - 13 / 3 / 2
     - 0 / 0 / 0
   * - worst slew SS
     - 522.6 ps
     - 319.8 ps
   * - setup slack, func, SS / TT / FF
     - +14.3 / +109.1 / +143.0 ps
     - +14.5 / +170.5 / +226.6 ps
   * - hold slack, FF
     - +9.9 ps
     - +9.9 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0

The worst pin left, ``entry_mask[115]/SI``, was not split. It rose from 314.7 to 319.8 ps through coupling to the new wires and passes by 0.16 ps, which is no margin. The second stage's database is now the bank's final database (``signoff/sq_bank.toml`` variant ``eco2``), and ``make signoff`` runs both stages with sign-off's extraction between them.
