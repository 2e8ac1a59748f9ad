bank-6: the bank on its final-area outline
==========================================

Run bank-5 signed off but ended at 55.34% utilization, because its core was sized for the floorplan's area alone (4,207 um2 of cells, macros and hold buffers) and the tree, hold repair and both ECO stages took it to 4,314 um2. Run bank-6 sizes the core for the final area with that growth, 1.026 (the plan, section Floorplan), and repeats the whole bank flow from synthesis with ``make signoff-bank`` on 6 threads, beside the top's flow.

.. code-block:: text

   [INFO FLW-0911] cells 3366.68 um2, macros 612.864 um2, hold buffers 227.448 um2 for 624 inputs, growth 1.026, core 89.640 um square
   pass utilization 52.9% (4027 um2 placed, 227 um2 of hold buffers for 624 macro inputs) of a 89.64 x 89.64 um core, target 54% within 3.0 points

.. list-table::
   :header-rows: 1

   * - figure
     - bank-5
     - bank-6
   * - die
     - 89.37 um square
     - 90.72 um square (8,230 um2)
   * - setup after placement (flow, SS)
     - not recorded here
     - +103.1 ps
   * - hold buffers after the tree
     - 1,302
     - 1,278
   * - global route usage
     - not recorded here
     - 47.4%, no overflow
   * - detailed routing
     - 0 violations, 63 minutes
     - 0 violations after 8 iterations, 72 minutes
   * - sign-off on the routed base, SS setup / FF hold
     - -34.9 / +4.7 ps
     - -75.6 / +4.6 ps (84 endpoints, ``ins_q_set`` to ``u_entries.entry_fidx``)
   * - slew pins over 320 ps on the routed base
     - 227
     - 222 (worst ``u_entries.entry_sequence[387]/SI``, 382 ps)

The wider core lengthens the wires from the request registers into the entry array, and the routed base misses setup by twice as much as bank-5's did.

First ECO stage
---------------

The ECO round (``make sq_bank-eco``) on sign-off's extraction of the base added 212 cells and resized 14, and rerouted 252 nets. Its detailed route then stopped twice with DRT-1231, each time on another pin that the round had not touched, and the retry after the second, on the named nets' wires alone, never converged:

.. code-block:: text

   [ERROR DRT-1231] Pin u_entries.entry_age\[309\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0982] DRT-1231 on 1 nets (net4045), their wires destroyed, routing again
   [ERROR DRT-1231] Pin u_read.q5_address\[40\]$_DFF_P_/D does not have access point
   [WARNING FLW-0982] DRT-1231 on 1 nets (select_address\[40\]), their wires destroyed, routing again
   [INFO DRT-0199]   Number of violations = 1696.      (iterations 6 to 64)
   [INFO FLW-0992] after round 1: slow setup -6.9 ps (TNS -16.4), hold 31.5 ps (TNS 0.0); fast setup 240.4 ps (TNS 0.0), hold 8.9 ps (TNS 0.0); 3 slew and 0 capacitance violations

The 1,696 markers are shorts and spacings on M2 to M6 along the new buffers' nets (``net5713`` alone has 73), so that database cannot be signed off, and ``make signoff-bank`` was stopped before the second stage. Sign-off's timing run on it read -6.9 ps at SS (3 endpoints) and 3 slew pins, so the repair itself had done most of its work.

A second try destroyed the wires of every signal net after the first DRT-1231 and routed all 25,716 again on their guides (``flow/lib/eco.tcl``), which served elsewhere on this kind of stop. It stuck as well, at 1,472 markers from the third iteration on, spread over the whole bank and again led by ``net5713`` (62), a repair buffer's net of 27 um from ``wire5713`` to four loads near y = 74 um:

.. code-block:: text

   [WARNING FLW-0982] DRT-1231 on 1 nets (net4045), the wires of all 25716 signal nets destroyed, routing again
   [INFO DRT-0199]   Number of violations = 15267.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1472.      (iterations 2 to 64)
   round 1: 212 cells added, 0 removed, 14 resized, 464 nets rerouted, 1472 routing violations, 4517 s

Both tries had the same placement of the round's 212 cells, and both stuck, so the cause lies in that placement or in the guides of the incremental global route, not in which wires were kept; run bank-5's round, on the smaller core, routed clean. That is still to be found. For this pass the bank's routed base is its final database: the top's views, its GDS and the bank's whole sign-off run below all come from ``base/6_final.odb``.

Whole sign-off run
------------------

``signoff run signoff/sq_bank.toml -D variant=base --record`` (23 minutes on 4 cores) ends SIGNOFF FAIL with 26 checks passed, among them routing, drc, lvs, equiv, ir (0.31% on VDD and 0.33% on VSS against 1.0%) and power (20.6 mW), and only slack (-75.6 ps at SS) and electrical (222 slew pins) failed. Its figures are in ``runs/signoff.csv``. The bank's hold at FF is +4.6 ps, under the 4 to 6 ps by which flat timing read a bank's hold worse than the bank alone in run top-6.
