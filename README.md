Tobol-SQ
========

Tobol-SQ is the late-binding, address-banked store queue of one core of a server processor, in SystemVerilog and taken through an OpenROAD flow on ASAP7 at a 900 MHz core clock. A store takes an entry when its address resolves. An address hash steers it to one of eight bank partitions (`sq_bank`, 16 sets of 4 ways, six `fakeregfile_32x46` each), and the top (`tobol_sq`) adds an eight-entry overflow buffer, hash steering with bank-conflict arbitration, the age merge of bank and overflow hits, the in-order drain to the L1 data cache and AHB-Lite registers. Loads get the bytes of the youngest older store that overlaps them, 7 cycles after their query.

![bank partition after routing](runs/sq_bank_routed.png)

![top after routing, run top-6: banks in red, standard cells in blue](runs/tobol_sq_routed.png)

The design is **not signed off**. Both levels have now been through scan, their clock trees, routing and GDS, and through a whole sign-off run. The bank signs off: after its routed base and two ECO stages on sign-off's extraction (a repair round, then buffers on the nets that the router detoured over the slew limit; run bank-5), its whole run ends SIGNOFF PASS with 28 checks passed, setup +14.5 ps at SS and hold +9.9 ps at FF. Its utilization (55.34%) still misses the specification's 54%, by the project's own check. The top (run top-6) routes with no global-route overflow once the placement rows over the bank array are cut away but for the channel crossings, and its detailed route ends with 13 violations; its whole sign-off run passes LVS, equivalence, gate-level simulation, crossings, power and the testbench, and ends SIGNOFF FAIL: setup -180 ps and hold -21.4 ps, 528 slew pins, port skew and clock slew, 13 routing markers, 51,759 V6 spacing markers in the power grid's via stacks, static IR drop of 18.1% on VDD (rows inside the power grid's halo round the banks), 36 AHB-Lite inputs that the registers do not read and that were not yet listed (listed since, and `signoff run --only structure` then passes), and no recorded figures yet. Each open item stands in `signoff/pending` with its figure. Flat across both levels, setup is -221.7 ps at SS, and the clock reaches the registers between 481 and 617 ps (595 ps and 100 ps of skew allowed). What is still open stands in `signoff/pending` and in the run records.

RTL freeze is declared at commit 42da023, the last change to `rtl/`. The runs of this pass called for constraint and flow changes only (the bank's port budgets for its root clock gate, the macros' clock gates upsized before the tree, the bank view without M6, the north strip, the rows cut over the bank array, the bank ECO stages), so the RTL stands as it was. The die outline derived in the plan (section Floorplan) is 543.78 x 271.89 um, 147,848 um2.

Targets and results
-------------------

Figures of the bank come from the whole sign-off run on its final database (run bank-5, second ECO stage); those of the top from the whole sign-off run on run top-6 and from the project's own scripts on both final netlists (see [runs/runs.rst](runs/runs.rst)). Paths through the register files rest on their typical-only view, so those timing figures are estimates.

| target (the specification's) | measured | source |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | bank: setup +14.5 ps at SS, +170 ps at TT; top: -180 ps at SS (a bank's drain request to a drain slot's clock gate enable, 1,190 endpoints) and -196 ps at `scan_out[9]`; flat across both levels -221.7 ps at SS | bank-5 sign-off, top-6 sign-off, `make flat-timing` |
| hold, 8 ps uncertainty, also at FF | bank +9.9 ps at FF; top -21.4 ps at FF (276 scan links); flat -21.4 ps at FF | bank-5 sign-off, top-6 sign-off, `make flat-timing` |
| AHB-Lite clock 250 MHz, asynchronous, 120 ps setup uncertainty | met at the top (+1,368 ps on the global routes); crossings pass sign-off (9 of 9) | top-6 |
| modes functional and scan shift at 100 MHz | shift met at both levels in sign-off's setup; all 20 chains of the final netlists (top and bank, 38,081 flops) shift in simulation | bank-5 and top-6 sign-off, `make scan-shift-top` |
| I/O delay budgets (500, 610, 555, 445 ps; AHB-Lite 2.0 ns) | written by `at_mean_arrival`; the south row's ports and the bank chains' `scan_out` miss them at the top (worst `scan_out[9]`) | top-6 |
| load result within 8 cycles | 7 cycles | bench, workload |
| sustained 2 searches, 1 insert, 1 data write, 1 drain a cycle (5.0) | 5.000 transfers a cycle | bench, workload |
| partition utilization 54% | 55.34% (cells, taps and macros over the core); missed | bank-5, `make check-utilization` |
| channels at most 12 um | 11.72 um across, 11.88 um between the rows | top-6, `make check-channels` |
| SLVT at most 28% of cells | bank 0.18%, top 2.31% | bank-5, top-6, `make check-slvt` |
| clock insertion at most 595 ps, skew at most 100 ps | flat at SS: 616.7 ps insertion and 135.3 ps skew (registers from 481 to 617 ps); missed | `make clock-tree-check` on both final netlists |
| idle power at most 15% of full load | 5.64% of the whole design's standard cells (6.06 of 107.5 mW, typical corner, the flow's extraction); the top alone 29.2% | `make check-idle-power` on both routed databases |
| static IR drop at most 3% per rail | bank 0.40% of its 2%; top 18.1% on VDD and 7.6% on VSS; missed | bank-5 and top-6 sign-off |
| no `fakeregfile_64x64` at any level | none in the release or any netlist | `make check-withdrawn` |
| 24,000 cells a partition, 14,000 at the top, six macros a bank | bank 22,749 cells after synthesis, six macros; top 34,996 cells, 2.5 times the estimate | bank-5, top-6 |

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
| `make sq_bank-eco`, `make sq_bank-eco2` | the bank's two ECO stages on the routed bank, each on sign-off's extraction of the database before it: a repair round (variant `eco`), then a buffer on each net over the slew limit (variant `eco2`, the final database) |
| `make tobol_sq-eco` | a repair round on the routed top with sign-off's extraction of it (variant `eco`); its first run stopped in incremental global routing (GRT-0703, run top-6) |
| `make sq_bank-abstract` | the bank's LEF and a Liberty view per corner, each in its own session |
| `make tobol_sq-place`, `tobol_sq-final` | the top, with the bank's views, in `build/tobol_sq` |
| `make signoff` | from a clean checkout: both levels to GDS, the bank's ECO stage on sign-off's extraction, `signoff run` on each level, the bank's views from its final database, the hand-off views and every own check; fails on any miss (hours; not yet run end to end: each of its steps has run on its own on runs bank-5 and top-6) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff` |
| `make own-checks` | utilization, channels, SLVT share, IR split between the levels, clock slew limits and idle power |
| `make flat-timing`, `make clock-tree-check` | sta on both levels' final netlists and SPEFs (banks by `-path`), in both modes at SS and FF; core clock insertion and skew across the hierarchy |
| `make scan-shift-bank`, `make scan-shift-top` | shifts a pattern through every chain of the final netlist in Icarus and checks each chain's length and data |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench,coverage` on the bank, the four-state check, the elaboration of the bank at 3 to 6 ways, the bank flow through global placement (with the scan chains stitched) and `signoff run --early` on it, the floorplan and scan check on the placed bank, top synthesis with `signoff run --early` on its netlist, the check for the withdrawn macro, and every own check against its bad input under `tests/cases`. It ends with a line `N passed, N failed`.

The targets that the sign-off command does not measure are held by the project's own scripts under `scripts/`: scan shift, flat timing and the flat clock tree, partition utilization, channels, SLVT share, the IR split, clock slew limits, idle power and the withdrawn macro. Each is seen to fail on its bad input in `make ci`.
