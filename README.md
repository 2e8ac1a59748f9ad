Tobol-SQ
========

Tobol-SQ is the late-binding, address-banked store queue of one core of a server processor, in SystemVerilog and taken through an OpenROAD flow on ASAP7 at a 900 MHz core clock. A store takes an entry when its address resolves. An address hash steers it to one of eight bank partitions (`sq_bank`, 16 sets of 4 ways, six `fakeregfile_32x46` each), and the top (`tobol_sq`) adds an eight-entry overflow buffer, hash steering with bank-conflict arbitration, the age merge of bank and overflow hits, the in-order drain to the L1 data cache and AHB-Lite registers. Loads get the bytes of the youngest older store that overlaps them, 7 cycles after their query.

![bank partition after placement](runs/sq_bank_place.png)

The design is **not signed off**. This revision holds the trial netlist: specification, protocol models, full RTL, testbench, constraints and both levels placed at 1.111 ns. Clock trees, routing, scan stitching and the sign-off runs come next.

Targets and results
-------------------

The figures come from commit 42da023 (runs bank-2 and top-2 in [runs/runs.rst](runs/runs.rst), and the testbench at the landing commit). Timing is at placement with ideal clocks, and rests on the typical-only view of the macros, so every timing figure is an estimate until the clock trees and routing are done.

| target (the specification's) | measured | source |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | bank WNS +75.1 ps; top WNS +0.9 ps (placed, ideal clocks) | bank-2, top-2 |
| hold, 8 ps uncertainty, also at FF | not judged yet: no clock tree and no hold repair | |
| AHB-Lite clock 250 MHz, asynchronous, 120 ps setup uncertainty | constrained; crossings bounded at 1.111 ns; `signoff --early` passes sdc, constrained and exceptions | CI |
| modes functional and scan shift at 100 MHz | both SDCs written and judged by `signoff --early`; scan flops swapped in, chains not stitched yet | CI |
| I/O budgets (500, 610, 555, 445 ps; AHB-Lite 2.0 ns) | written by `at_mean_arrival`; `signoff --early` passes sdc | CI |
| load result within 8 cycles | 7 cycles | bench, workload |
| sustained 2 searches, 1 insert, 1 data write, 1 drain a cycle (5.0) | 5.000 transfers a cycle | bench, workload |
| partition utilization 54% | 53.5% at global placement (54% of cells, macros and hold room at sizing) | bank-2 |
| channels at most 12 um | 11.72 um across, 11.88 um between rows | top-2 |
| SLVT at most 28% of cells | bank 0%, top 23 of 37,868 cells (0.1%) | bank-2, top-2 |
| clock insertion at most 595 ps, skew at most 100 ps | not measured: no clock tree yet | |
| idle power at most 15% of full load | not measured | |
| static IR drop at most 3% per rail | not measured | |
| no `fakeregfile_64x64` at any level | none in the release or any netlist (`make check-withdrawn`) | CI |
| 24,000 cells a partition, 14,000 at the top, six macros a bank | bank 22,755 cells at WAYS = 4 (3,884 flops), six macros; top 34,996 cells, 48 macros in all | bank-2, top-2 |

WAYS stays at 4. It gives 22,755 cells, 5% under the estimate. WAYS = 5 would come nearer in cells but needs nine macros a bank, against the specification's six.

The mutant check catches 26 of 30 and 14 of 20 (bars 85% and 70%, the second met exactly); the survivors are listed in [runs/mutants.rst](runs/mutants.rst). Open items are listed in `signoff/pending` and in the runs: the top's size (well above the estimate), the top's global route (the router takes M7 over a bank as blocked), the bank's root clock gate enable after clock tree synthesis, and everything from the clock tree on. RTL freeze has not been declared.

Documents
---------

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, handshakes, hash, status codes, visibility and flush rules, resets, registers |
| [doc/plan.rst](doc/plan.rst) | pipeline, bank and top microarchitecture, floorplan, clocks, power |
| [doc/design_review.rst](doc/design_review.rst) | cases found against the plan, their fixes and covering tests |
| [doc/models.rst](doc/models.rst) | the two Murphi models of the ordering protocol |
| [runs/runs.rst](runs/runs.rst) | table of flow runs and their records |

Building
--------

Tools needed on the path: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and rumur (from Debian's packages) for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that every landing passes (below) |
| `make release` | derives the memory release under `build/release/asap7` from the installed platform, leaving out the withdrawn `fakeregfile_64x64` |
| `make bench` | builds the testbench with Verilator and runs its 11 runs |
| `make xprop` | four-state Icarus run: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make sq_bank-place` | bank synthesis, floorplan and placement in `build/sq_bank` |
| `make tobol_sq-place` | the bank's abstract views, then top synthesis, floorplan and placement in `build/tobol_sq` |

`make ci` runs `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design,bench` on the bank, the four-state check, the bank flow through global placement with `signoff run --early` on it, the floorplan check on the placed bank, top synthesis with `signoff run --early` on its netlist, the check for the withdrawn macro, and the project's own checks against bad inputs under `tests/cases`. It ends with a line `N passed, N failed`.
