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

``make sq_bank-eco`` read bank-5's final database with sign-off's SS and FF extraction and ran repair rounds on it, each ending in an incremental global and detailed route. Its own timing scales the signal wires of repaired nets by 1.3, the median ratio of extracted to estimated capacitance here.

.. code-block:: text

   [INFO FLW-0991] before: slow setup -34.9 ps (TNS -378.9), hold 23.5 ps; fast hold 0.1 ps; 227 slew and 0 capacitance violations
   [INFO FLW-0984] 216 cells added, 0 removed, 13 resized, 0 moved; wires of 259 nets destroyed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0992] after round 1: slow setup -0.6 ps (TNS -0.6), hold 28.3 ps; fast hold 9.4 ps; 9 slew and 0 capacitance violations

A second round was still routing when this record was written. The eco variant has not been through the sign-off command, and the sign-off configuration still points at the base variant.
