Tobol-SQ
========

Tobol-SQ is the late-binding, address-banked store queue of one core of a server processor, in SystemVerilog and taken through an OpenROAD flow on ASAP7 at a 900 MHz core clock. A store takes an entry when its address resolves. An address hash steers it to one of eight bank partitions (`sq_bank`, 16 sets of 4 ways, six `fakeregfile_32x46` each), and the top (`tobol_sq`) adds an eight-entry overflow buffer, hash steering with bank-conflict arbitration, the age merge of bank and overflow hits, the in-order drain to the L1 data cache and AHB-Lite registers. Loads get the bytes of the youngest older store that overlaps them, 7 cycles after their query.

![top after routing, run top-8](runs/tobol_sq_routed.png)

The bank is **signed off**: its whole `signoff run` ends SIGNOFF PASS (run bank-9, 28 checks, built from a clean checkout). The top is **not signed off**: its last whole run (run top-8) ends SIGNOFF FAIL (20 passed). Both whole runs are recorded in `runs/signoff.csv`, and every miss of the top stands in `signoff/pending` with its figure and cause.

- Bank (run bank-9, 90.72 um square, 53.92% utilization). Every input now meets its port buffer first: hold repair at the tree had put a delay cell between the pin and the port buffer on 281 of 379 inputs, so the top's wire into a bank ended on an `HB4xp67` up to 10 um inside, and the flow now fixes the net from each input pin to its buffer before that repair (582 hold buffers at the tree against 543, the plan, section Bank interface). The flow's wire capacitance stays calibrated to sign-off's extraction (1.12 times the platform's), with 20 ps of setup margin and 15% of slew margin, and the routed base needed no split in the slew step.
- Top (last whole sign-off run: top-8; runs top-9 to top-16 since, none through sign-off). Top-8's worst setup class, `drain_ready` from the south edge deciding the drain slots' clock gates 240 um away in the same cycle, is taken out of the slot logic in the RTL by a skid register behind the drain output register, with `drain_ready` selecting last (the plan, section Drain; bench and mutants run again). The drain's output and skid registers and the ready's select stand beside the slot logic at the foot of the north strip. The placement hook had kept every flop of them under the ports, because `core_clk` and `scan_en` counted as port nets (top-14, -51.7 ps after placement), and it now also moves the logic that global placement leaves between the bank rows or beside them (an `AO32` of the drain's bank return select in the east strip cost top-15 -92 ps on its global routes). The tree builder now lets a branch take 90% of its parent's sinks, because the registers lie four to one west of the middle of its region and at the default 60% the eastern branches took sinks up to 200 um away: 12 late groups instead of 68 and 460 ps of mean insertion instead of 484 (top-15). Run top-15 read -55.1 ps of setup and +7.8 ps of hold after its global route's repair, and its detailed route ended with 1,161 markers, all where the hook packs the drain's 1,250 moved cells on one line above the drain ports (top-8: 80), so the hook now spreads them over rows of their own (densest bins there 80% instead of 91%, judged at placement only, record top-16). Run top-16 (all the placement fixes) met setup after placement (+1.8 ps), its tree needed 4,010 hold buffers (top-15: 6,628), both its global routes had no overflow, and after its repair on the global routes it read +1.5 ps of setup and -6.7 ps of hold (the flow's stricter check with the inputs 30 ps early); it is not yet detailed-routed. The whole sign-off figures below are still top-8's. Top-8's own record: the static drop passes (1.07% and 1.04% against the top's 2.0%), and so do DRC, structure, idle power and the scan shift of all 20 chains; setup missed by 130.9 ps (the drain class above), hold by 25.0 ps at FF, 90 pins the slew limit, 24 clock pins the clock slew limit at TT, the router left 80 M3 markers at the grid's via stacks (6 shorts in LVS), and the macro check failed on the reused synthesis. The details are in records top-8 to top-16.

Targets and results
-------------------

Each figure names the run and the commit whose files made it: run bank-9 ran from a clean checkout of commit 49c4de1 (its slew step and whole sign-off run by their make targets, with the files of 49c4de1), and run top-8 from those of commit 37ffe3a up to its global route. Paths through the register files rest on their typical-only view, so those timing figures are estimates.

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | bank +35.4 ps; top -130.9 ps (988 endpoints, `drain_ready` to the drain slot gates); flat across both levels -206.7 ps at SS (`make flat-timing`, with the functional mode's false path from `scan_in`: the top's write data into a bank's input through 80.5 fF and 1.1 ns of slew at the bank's first hold buffer), +84.8 ps at FF | bank-9; top-8 (flat timing at commit 353cdd0's constraints, with bank-8) |
| hold, 8 ps uncertainty, at every corner | bank +1.9 ps at FF; top -25.0 ps at FF (370 endpoints, inputs such as `commit_handle` into their first register), -3.9 ps at SS | bank-9; top-8 |
| AHB-Lite clock 250 MHz, asynchronous | crossings pass sign-off (9 of 9) | top-8 |
| modes functional and scan shift at 100 MHz | shift setup +4.41 ns in the bank; all 20 chains shift in simulation of the final netlists (`make scan-shift-top`, 38,209 flops, with bank-8) | bank-9; top-8 |
| load result within 8 cycles | 7 cycles | bench workload, 2bdd559 |
| sustained 2 searches, 1 insert, 1 data write, 1 drain a cycle (5.0) | 5.000 transfers a cycle | bench workload, 2bdd559 |
| partition utilization 54% | 53.92% | bank-9, `make check-utilization` |
| die area (goals) | bank 90.72 um square, 8,230 um2 (at most 8,231); top 549.18 x 274.59 um, 150,799 um2 (at most 150,800) | bank-9, top-8 |
| channels at most 12 um | 11.664 um across, 11.88 um between the rows | top-8, `make check-channels` |
| SLVT at most 28% of cells | bank 0.18%, top 3.04% | bank-9, top-8, `make check-slvt` |
| clock insertion at most 595 ps, skew at most 100 ps | flat across both levels at SS: registers from 499.4 to 635.4 ps, 136.0 ps of skew (fails); the banks' register file clock pins from 515.4 to 617.5 ps | top-8, `make clock-tree-check` |
| clock slew at most 60 ps (sign-off's clocks check) | 24 of 7,146 top clock pins over at TT, worst 144.2 ps (fails); the bank passes; port register skew at the top 73.5 ps against 55.6 ps (fails) | top-8 |
| idle power at most 15% of full load | 6.39% of full load (passes; standard cells, final netlists with the flow's extraction) | top-8, `make check-idle-power` |
| static IR drop: 1.0% in a bank, 2.0% at the top, 3% per rail | bank 0.30% on VDD and 0.33% on VSS; top 1.07% and 1.04% (passes, was 2.42% and 2.57% in top-7) | bank-9, top-8 |
| no `fakeregfile_64x64` at any level | none in the release or any netlist | `make check-withdrawn` |
| 24,000 cells a partition, 14,000 at the top, six macros a bank | bank 22,749 cells after synthesis, six macros; top 35,642 cells (the plan, section Size) | bank-9, top-8 |

WAYS stays at 4. It gives 22,755 cells, 5% under the estimate. WAYS = 5 would come nearer in cells but needs nine macros a bank, against the specification's six.

Coverage is 100% of lines and branches at both levels (one unreachable branch excluded, see [runs/coverage.rst](runs/coverage.rst)). The top's mutant check catches 29 of 30 and 20 of 20 (bars 26 and 14), and the bank's check passed in run bank-9's whole run. Survivors and the testbench's known weaknesses are listed in [runs/mutants.rst](runs/mutants.rst).

`make signoff` has not run end to end. This pass started it from a clean checkout of commit 49c4de1 on 15 cores. The bank reached its tree in 7 minutes and its routed base with sign-off's check of it 33 minutes later (its detailed route in 24 minutes on 6 threads), while the top reached its tree stage on the bank's views in 16 minutes. There the run was stopped, because the top's placement had missed (run top-14). The rest ran by the same make targets in another build folder: the views of the routed bank in 2 minutes, the bank's slew step and whole sign-off run in 12 (bank-9), and for the top (run top-15, 8 threads) its placement in 6 minutes, its tree in 5 and its global route stage in 85, 63 of them in the repair, mostly hold repair at one bank pin. The top's detailed route, GDS and whole sign-off run were not run to the end this pass; in run top-8 they took 129 minutes on 10 threads, 13 and 89. By these times the whole target takes about six hours, the top's path setting it: the bank's path to its final views (about 1 hour) runs beside the top's flow. Release 1.0 is not made.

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
| `make sq_bank-eco2` | the slew step on the routed bank, on sign-off's extraction of it: a buffer on each net over the slew limit (variant `eco2`, the bank's final database) |
| `make sq_bank-eco` | a repair round on the routed bank (variant `eco`), for a base that misses setup or hold; not part of `make signoff` |
| `make tobol_sq-eco` | a repair round on the routed top with sign-off's extraction of it and the bank's final views (variant `eco`); on run top-6's database it reaches the end of incremental global routing, and its detailed route has not been run to the end; not part of `make signoff` |
| `make sq_bank-abstract` | the bank's LEF and a Liberty view per corner, each in its own session |
| `make tobol_sq-place`, `tobol_sq-final` | the top, with the bank's views, in `build/tobol_sq` |
| `make signoff` | from a clean checkout: the bank to its tree, then the bank's routing and sign-off's extraction of it beside the top's flow up to its tree on the bank's views after the tree, then the top's routing on the routed bank's views beside the bank's slew step and whole sign-off run, then the top's GDS and whole sign-off run on the bank's final views (each whole run with `--record`), the hand-off views and every own check; fails on any miss |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff`, the pin table of doc/integration.rst, and a read-back of every view (`make check-handoff`) |
| `make own-checks` | utilization, channels, SLVT share, IR split between the levels, clock slew limits and idle power |
| `make flat-timing`, `make clock-tree-check` | sta on both levels' final netlists and SPEFs (banks by `-path`), in both modes at SS and FF; core clock insertion and skew across the hierarchy |
| `make scan-shift-bank`, `make scan-shift-top` | shifts a pattern through every chain of the final netlist in Icarus and checks each chain's length and data |
| `make check-scan-isolation` | on the final netlists of both levels: every scan input reaches only scan flops' SI pins and scan outputs, and every scan enable follows `scan_en` through buffers, which is the proof behind the functional mode's false path from `scan_in` |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench,coverage` on the bank, the four-state check, the elaboration of the bank at 3 to 6 ways, the bank flow through global placement (with the scan chains stitched) and `signoff run --early` on it, the floorplan and scan check on the placed bank, top synthesis with `signoff run --early` on its netlist, the check for the withdrawn macro, and every own check against its bad input under `tests/cases`. It ends with a line `N passed, N failed`.

The targets that the sign-off command does not measure are held by the project's own scripts under `scripts/`: scan shift, scan input isolation, flat timing and the flat clock tree, partition utilization, channels, SLVT share, the IR split, clock slew limits, idle power, the withdrawn macro and the read-back of the hand-off views. Each is seen to fail on its bad input in `make ci`.
