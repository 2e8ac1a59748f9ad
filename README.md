Tobol-SQ
========

Tobol-SQ is the late-binding, address-banked store queue of one core of a server processor, in SystemVerilog and taken through an OpenROAD flow on ASAP7 at a 900 MHz core clock. A store takes an entry when its address resolves. An address hash steers it to one of eight bank partitions (`sq_bank`, 16 sets of 4 ways, six `fakeregfile_32x46` each), and the top (`tobol_sq`) adds an eight-entry overflow buffer, hash steering with bank-conflict arbitration, the age merge of bank and overflow hits, the in-order drain to the L1 data cache and AHB-Lite registers. Loads get the bytes of the youngest older store that overlaps them, 7 cycles after their query.

![top after routing, run top-7](runs/tobol_sq_routed.png)

The design is **not signed off**. Neither level ends its whole `signoff run` with SIGNOFF PASS. Both whole runs of this pass are recorded in `runs/signoff.csv`, and every miss stands in `signoff/pending` with its figure and cause.

- The bank now stands on the outline that the specification's 54% gives for its final area (90.72 um square, 53.29%, run bank-6). Its first ECO stage repaired setup from -75.6 to -6.9 ps at SS and the slew misses from 222 to 3, but its detailed route stuck twice, at 1,696 and 1,472 markers, so the routed base is the bank's database for this pass. Its whole sign-off run ends SIGNOFF FAIL on slack and electrical only (26 passed). Run bank-5, on the earlier 89.37 um outline, had ended SIGNOFF PASS at 55.34% utilization.
- The top (run top-7) is rebuilt on the 90.72 um bank with a power grid that feeds every row, repeater rows along the channel between the bank rows, the drain's result registered before the slot decision, port buffers on the chain ports and a reworked clock tree. Static drop fell from 18.1% to 2.4% on VDD, the port skew passes and the drain's setup misses are gone. Its whole sign-off run fails on setup (-159.6 ps, a gated branch of the overflow search clocked 139 ps late), hold at FF (-60.1 ps), 676 slew pins, 9 clock pins over the slew limit at TT, IR (2.42% and 2.57% against 2.0%), 49 router markers and the 7 shorts that LVS finds from them, one M3 corner spacing in DRC (the 51,759 V6 markers of run top-6 are gone), sign-off's level check on the bank's GDS, and two faults of this pass's own making (the input port buffers' netlist and the bank LEF's obstruction), which are fixed in the flow for the next run. The details are in record top-7.

RTL: the drain registers the banks' result before the slot decision since commit 2bdd559 (one cycle of drain latency), because the bank's result reached the slot clock gates 180 ps late in run top-6. The testbench, coverage (100% of lines and branches) and the mutant check (29 of 30 and 20 of 20) were run again on it.

Targets and results
-------------------

Each figure names the run and the commit whose files made it: runs bank-6 and top-7 ran from the files of commits 73fe52a and 3a16ca1. Paths through the register files rest on their typical-only view, so those timing figures are estimates.

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | bank -75.6 ps (84 endpoints), +147.6 ps at TT; top -159.6 ps (57 endpoints) and -19.2 ps at two ready outputs; flat across both levels not measured (last: -221.7 ps, top-6) | bank-6, 73fe52a; top-7, 3a16ca1 |
| hold, 8 ps uncertainty, at every corner | bank +4.6 ps at FF; top -60.1 ps at FF (991 endpoints), -45.9 ps at SS | bank-6; top-7 |
| AHB-Lite clock 250 MHz, asynchronous | crossings pass sign-off (9 of 9) | top-7, 3a16ca1 |
| modes functional and scan shift at 100 MHz | shift setup +4.3 ns in the bank; the banks' 16 chains shift in simulation, the top's 4 read as broken in the netlist (port buffer wiring) | bank-6; top-7 |
| load result within 8 cycles | 7 cycles | bench workload, 2bdd559 |
| sustained 2 searches, 1 insert, 1 data write, 1 drain a cycle (5.0) | 5.000 transfers a cycle | bench workload, 2bdd559 |
| partition utilization 54% | 53.29% | bank-6, `make check-utilization` |
| die area (goals) | bank 90.72 um square, 8,230 um2 (at most 8,231); top 549.18 x 274.59 um, 150,799 um2 (at most 150,800) | bank-6, top-7 |
| channels at most 12 um | 11.664 um across, 11.88 um between the rows | top-7, `make check-channels` |
| SLVT at most 28% of cells | bank 0.17%, top 2.20% | bank-6, top-7, `make check-slvt` |
| clock insertion at most 595 ps, skew at most 100 ps | not measured flat on top-7 (the netlist's port buffer wiring stops the check); the flow's estimate puts the top's registers at a mean of 461 ps and a gated branch at 584 ps; top-6 read 616.7 and 135.3 ps | top-7; top-6, 2eba43a |
| clock slew at most 60 ps (sign-off's clocks check) | 9 of 7,146 clock pins over at TT, worst 67.6 ps | top-7 |
| idle power at most 15% of full load | not measured on top-7 (the netlist's port buffer wiring stops Verilator); 5.64% in run top-6 | top-6, 2eba43a |
| static IR drop: 1.0% in a bank, 2.0% at the top, 3% per rail | bank 0.31% on VDD and 0.33% on VSS; top 2.42% on VDD and 2.57% on VSS; 2.73% and 2.90% in sum (`make check-ir-split` passes) | bank-6, top-7 |
| no `fakeregfile_64x64` at any level | none in the release or any netlist | `make check-withdrawn` |
| 24,000 cells a partition, 14,000 at the top, six macros a bank | bank 22,749 cells after synthesis, six macros; top 35,642 cells (the plan, section Size) | bank-6, top-7 |

WAYS stays at 4. It gives 22,755 cells, 5% under the estimate. WAYS = 5 would come nearer in cells but needs nine macros a bank, against the specification's six.

Coverage is 100% of lines and branches at both levels (one unreachable branch excluded, see [runs/coverage.rst](runs/coverage.rst)). The top's mutant check catches 29 of 30 and 20 of 20 (bars 26 and 14); the bank's draw was not run again. Survivors are listed with the reason why no output shows them in [runs/mutants.rst](runs/mutants.rst).

`make signoff` has not run end to end from a clean checkout. Its stages were timed on their own in runs bank-6 and top-7 on 15 cores (bank on 6 threads beside the top on 8): the bank to its tree in 14 minutes, its global and detailed route in 80, its first ECO stage in 67; the top's synthesis, floorplan, placement, tree and global route in 42 minutes, its detailed route in 134 and its finish and GDS in 19; the bank's whole sign-off run took 23 minutes, and the top's 80 minutes, most of it in DRC. So the bank's ECO stages and the top's ECO stage and sign-off still follow the top's route in series, and the whole target does not yet fit in five hours. Release 1.0 is not made.

Documents
---------

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, handshakes, hash, status codes, visibility and flush rules, resets, registers |
| [doc/plan.rst](doc/plan.rst) | pipeline, bank and top microarchitecture, floorplan, clocks, power |
| [doc/integration.rst](doc/integration.rst) | outline, pins, supply, clocks, resets, port budgets, scan, hand-off views and open items, for the chip |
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
| `make sq_bank-place`, `sq_bank-cts`, `sq_bank-final` | the bank through placement, clock tree, or routing, fill and GDS, in `build/sq_bank` |
| `make sq_bank-eco`, `make sq_bank-eco2` | the bank's two ECO stages on the routed bank, each on sign-off's extraction of the database before it: a repair round (variant `eco`), then a buffer on each net over the slew limit (variant `eco2`, the final database) |
| `make tobol_sq-eco` | a repair round on the routed top with sign-off's extraction of it and the bank's final views (variant `eco`); on run top-6's database it reaches the end of incremental global routing, and its detailed route has not been run to the end |
| `make sq_bank-abstract` | the bank's LEF and a Liberty view per corner, each in its own session |
| `make tobol_sq-place`, `tobol_sq-final` | the top, with the bank's views, in `build/tobol_sq` |
| `make signoff` | from a clean checkout: the bank to its tree, then the bank's routing, ECO stages and whole sign-off run beside the top's flow on the bank's views after the tree, then the bank's final views, the top's ECO stage and whole sign-off run (each whole run with `--record`), the hand-off views and every own check; fails on any miss (not yet run end to end) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff`, the pin table of doc/integration.rst, and a read-back of every view (`make check-handoff`) |
| `make own-checks` | utilization, channels, SLVT share, IR split between the levels, clock slew limits and idle power |
| `make flat-timing`, `make clock-tree-check` | sta on both levels' final netlists and SPEFs (banks by `-path`), in both modes at SS and FF; core clock insertion and skew across the hierarchy |
| `make scan-shift-bank`, `make scan-shift-top` | shifts a pattern through every chain of the final netlist in Icarus and checks each chain's length and data |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench,coverage` on the bank, the four-state check, the elaboration of the bank at 3 to 6 ways, the bank flow through global placement (with the scan chains stitched) and `signoff run --early` on it, the floorplan and scan check on the placed bank, top synthesis with `signoff run --early` on its netlist, the check for the withdrawn macro, and every own check against its bad input under `tests/cases`. It ends with a line `N passed, N failed`.

The targets that the sign-off command does not measure are held by the project's own scripts under `scripts/`: scan shift, flat timing and the flat clock tree, partition utilization, channels, SLVT share, the IR split, clock slew limits, idle power, the withdrawn macro and the read-back of the hand-off views. Each is seen to fail on its bad input in `make ci`.
