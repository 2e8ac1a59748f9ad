Tobol-SQ
========

Tobol-SQ is the late-binding, address-banked store queue of one core of a server processor, in SystemVerilog and taken through an OpenROAD flow on ASAP7 at a 900 MHz core clock. A store takes an entry when its address resolves. An address hash steers it to one of eight bank partitions (`sq_bank`, 16 sets of 4 ways, six `fakeregfile_32x46` each), and the top (`tobol_sq`) adds an eight-entry overflow buffer, hash steering with bank-conflict arbitration, the age merge of bank and overflow hits, the in-order drain to the L1 data cache and AHB-Lite registers. Loads get the bytes of the youngest older store that overlaps them, 7 cycles after their query.

![bank partition after routing](runs/sq_bank_routed.png)

![top after its clock tree, run top-5: banks in red, standard cells in blue](runs/tobol_sq_cts.png)

The design is **not signed off**. This revision takes the bank through scan, its clock tree, routing, an ECO round and GDS to a whole sign-off run, and the top through scan, its clock tree and global routing. The bank, after one ECO round on its routed database (run bank-5, ECO section), ends its whole sign-off run SIGNOFF OPEN: 26 checks pass, among them slack (+14.3 ps setup at SS), routing, DRC, LVS, equivalence, gate-level simulation, power and IR, and only the slew limit stays open on 13 pins; its utilization (55.3%) misses the specification's 54%. The top has not been routed yet: its north strip was resized from the wires that cross the die's middle (76.41 um, die 543.78 x 271.89 um), and cells are kept out of the channels between the bank columns, which halved its global-route overflow twice (83,933 in run top-3, 36,177 in top-4, 19,327 in top-5); the rest lies in the channel between the bank rows. The top has no GDS and no sign-off run yet. What is still open stands in `signoff/pending` and in the run records.

RTL freeze is declared at commit 42da023, the last change to `rtl/`. The runs of this pass called for constraint and flow changes only (the bank's port budgets for its root clock gate, the macros' clock gates upsized before the tree, the bank view without M6, the north strip, the channels kept free of cells), so the RTL stands as it was. The die outline derived in the plan (section Floorplan) is 543.78 x 271.89 um, 147,848 um2.

Targets and results
-------------------

Figures of the bank come from run bank-5 after its ECO round and the sign-off run on it; those of the top from the flow in run top-5, at the slow corner with placement parasitics (see [runs/runs.rst](runs/runs.rst)). Paths through the register files rest on their typical-only view, so those timing figures are estimates.

| target (the specification's) | measured | source |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | bank: setup +14.3 ps at SS, +109 ps at TT; top: -256 ps after the tree in the flow (the drain slots' clock gate enables) | bank-5 ECO sign-off, top-5 |
| hold, 8 ps uncertainty, also at FF | bank +9.9 ps at FF; top: 9,768 hold buffers after its tree, +10 ps in the flow | bank-5 ECO sign-off, top-5 |
| AHB-Lite clock 250 MHz, asynchronous, 120 ps setup uncertainty | constrained, crossings bounded at 1.111 ns; top sign-off run pending | CI |
| modes functional and scan shift at 100 MHz | bank passes shift at SS with +4.35 ns, and both its chains (1,942 flops each) shift in simulation of its final netlist; top chains stitched (3 x 2,318 and 1 x 55 on `hclk`), and all 20 chains of the top's netlist after its tree shift in simulation (not yet the final netlist) | bank-5 ECO sign-off, `make scan-shift-bank` and `make scan-shift-top`, top-5 |
| I/O delay budgets (500, 610, 555, 445 ps; AHB-Lite 2.0 ns) | written by `at_mean_arrival`; the bank's ports have 680 ps outside the bank, its request valids 450 ps | CI, bank-5 |
| load result within 8 cycles | 7 cycles | bench, workload |
| sustained 2 searches, 1 insert, 1 data write, 1 drain a cycle (5.0) | 5.000 transfers a cycle | bench, workload |
| partition utilization 54% | 55.3% after the ECO round (cells, taps and macros over the core); missed | bank-5 ECO, `make check-utilization` |
| channels at most 12 um | 11.72 um across, 11.88 um between the rows | top-5 after its tree, `make check-channels` |
| SLVT at most 28% of cells | bank 0.18%, top 2.46% (after its tree) | bank-5 ECO, top-5, `make check-slvt` |
| clock insertion at most 595 ps, skew at most 100 ps | bank alone 252 ps mean latency, 33 ps skew; top in the flow: mean arrival 592 ps at its registers and 586 ps at the banks' clock pins, not yet measured flat on final netlists | bank-5 ECO sign-off, top-5 |
| idle power at most 15% of full load | 5.90% of the whole design's standard cells (6.5 of 110.4 mW; an estimate: the top's parasitics from its placement, typical corner); the top alone 27.0% | `make check-idle-power` on the routed bank (bank-5) and the top after its tree (top-3) |
| static IR drop at most 3% per rail | bank 0.40% of its 2%; top pending | bank-5 ECO sign-off |
| no `fakeregfile_64x64` at any level | none in the release or any netlist | `make check-withdrawn` |
| 24,000 cells a partition, 14,000 at the top, six macros a bank | bank 22,755 cells after synthesis (3,884 flops), six macros; top 34,996 cells, 2.5 times the estimate | bank-5, top-3 |

WAYS stays at 4. It gives 22,755 cells, 5% under the estimate. WAYS = 5 would come nearer in cells but needs nine macros a bank, against the specification's six.

Coverage is 100% of lines and branches at both levels (one unreachable branch excluded, see [runs/coverage.rst](runs/coverage.rst)). The top's mutant check catches 29 of 30 and 20 of 20, the bank's draw 28 of 30 and 17 of 20 (bars 26 and 14). Survivors are listed with the reason why no output shows them in [runs/mutants.rst](runs/mutants.rst).

The locked planned sizes (48,000 cells a bank, 28,000 at the top) are twice the statement of work's estimates; this is kept as a project row in `signoff/pending`.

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
| `make sq_bank-place`, `sq_bank-cts`, `sq_bank-final` | the bank through placement, clock tree, or routing, fill and GDS, in `build/sq_bank` |
| `make sq_bank-eco` | a repair round on the routed bank with sign-off's extraction of it, as the flow variant `eco` (`make sq_bank-eco2` repeats it on that result, outside `make signoff`) |
| `make sq_bank-abstract` | the bank's LEF and a Liberty view per corner, each in its own session |
| `make tobol_sq-place`, `tobol_sq-final` | the top, with the bank's views, in `build/tobol_sq` |
| `make signoff` | from a clean checkout: both levels to GDS, the bank's ECO stage on sign-off's extraction, `signoff run` on each level, the bank's views from its final database, the hand-off views and every own check; fails on any miss (hours; not yet run end to end: its bank steps and the bank's views have run one by one, the top's route, hand-off and final checks have not) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff` |
| `make own-checks` | utilization, channels, SLVT share, IR split between the levels, clock slew limits and idle power |
| `make flat-timing`, `make clock-tree-check` | sta on both levels' final netlists and SPEFs (banks by `-path`), in both modes at SS and FF; core clock insertion and skew across the hierarchy |
| `make scan-shift-bank`, `make scan-shift-top` | shifts a pattern through every chain of the final netlist in Icarus and checks each chain's length and data |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench,coverage` on the bank, the four-state check, the elaboration of the bank at 3 to 6 ways, the bank flow through global placement (with the scan chains stitched) and `signoff run --early` on it, the floorplan and scan check on the placed bank, top synthesis with `signoff run --early` on its netlist, the check for the withdrawn macro, and every own check against its bad input under `tests/cases`. It ends with a line `N passed, N failed`.

The targets that the sign-off command does not measure are held by the project's own scripts under `scripts/`: scan shift, flat timing and the flat clock tree, partition utilization, channels, SLVT share, the IR split, clock slew limits, idle power and the withdrawn macro. Each is seen to fail on its bad input in `make ci`.
