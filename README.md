Tobol-SQ
========

Tobol-SQ is the late-binding, address-banked store queue of one core of a server processor, in SystemVerilog and taken through an OpenROAD flow on ASAP7 at a 900 MHz core clock. A store takes an entry when its address resolves. An address hash steers it to one of eight bank partitions (`sq_bank`, 16 sets of 4 ways, six `fakeregfile_32x46` each), and the top (`tobol_sq`) adds an eight-entry overflow buffer, hash steering with bank-conflict arbitration, the age merge of bank and overflow hits, the in-order drain to the L1 data cache and AHB-Lite registers. Loads get the bytes of the youngest older store that overlaps them, 7 cycles after their query. In release 1.0 the bank is signed off and the top is not; since run top-21 the top's whole sign-off run passes too, while the flat checks across both levels still miss. Those layouts are of the RTL before the bad-commit mends (commits 12ee8bf and 0a333fc). On the mended RTL the bank is signed off again (run bank-14, commit 0a333fc) and the top is not yet (runs top-22 to top-24, see Status below).

![top after its third ECO round, run top-21: banks red, standard cells blue](runs/tobol_sq_routed.png)

Targets and results
-------------------

Each figure names the run and the commit whose files made it. The layout figures are of the RTL before commits 12ee8bf and 0a333fc, which mend three faults of bad commits (a stale commit in a flush's cycle, a bad commit whose entry a later store takes and commits, and a second commit of a committed store), except where a row names run bank-14, the mended bank at commit 0a333fc (record top-23), or run top-22 or top-23; the bench's figures are the same on the mended RTL. Run top-21 is three ECO rounds on release 1.0's top, made with the files of commit 7a7e56e and judged by a whole sign-off run (record top-21); runs bank-11 and top-19 are release 1.0, `make signoff` from a clean checkout of commit 4478936 run to its end, and their figures equal those of runs bank-10 and top-18 (commit 4463d72, the top continued from its global route at commit ebad230). Run top-8 ran from the files of commit 37ffe3a up to its global route. Paths through the register files rest on their typical-only view, so those timing figures are estimates.

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | bank +35.4 ps (run bank-14, mended RTL: +41.6 ps); top +12.0 ps (run top-19: -25.1 ps; run top-23, mended RTL, after its route repair and before its ECO rounds: -68.1 ps at commit 0a333fc; run top-24, after the first round: -107.8 ps on one load address net, the drain's worst -5.8 ps); flat across both levels -3.7 ps at SS on 1 endpoint (`make flat-timing`, the input `commit_valid`, whose budget counts from a mean arrival that flat takes in the banks' later registers), +177.4 ps at FF | bank-11; top-21 (flat timing with bank-11) |
| hold, 8 ps uncertainty, at every corner | bank +1.9 ps at FF (run bank-14: +1.4 ps); top +0.4 ps at SS, +3.5 ps at TT, +3.0 ps at FF (run top-19: -15.8 ps at FF; run top-23, mended RTL, after its route repair: -26.0 ps at FF; run top-24, after the first round: -59.7 ps at FF); flat +0.4 ps at SS, -9.5 ps at FF at the outputs `sth_handle[10]`, `sth_handle[0]` and `scan_out[18]` (the same mean arrival) | bank-11; top-21 |
| AHB-Lite clock 250 MHz, asynchronous | crossings: all 10 items pass, the paths from `scan_in` into the banks' scan inputs listed with their reason | top-21 |
| modes functional and scan shift at 100 MHz | shift setup +4.41 ns in the bank and +612.0 ps flat at SS; all 20 chains shift in simulation of the final netlists (`make scan-shift-top`, 38,344 flops) | bank-11; top-21 with bank-11 |
| load result within 8 cycles | 7 cycles | bench workload in sign-off, top-21 |
| sustained 2 searches, 1 insert, 1 data write, 1 drain a cycle (5.0) | 5.000 transfers a cycle | bench workload in sign-off, top-21 |
| partition utilization 54% | 53.92% (run bank-14, mended RTL: 53.59%) | bank-11, bank-14, `make check-utilization` |
| die area (goals) | bank 90.72 um square, 8,230 um2 (at most 8,231); top 549.18 x 274.59 um, 150,799 um2 (at most 150,800); the mended RTL's are the same (bank 8,230.1 um2 in run bank-14, top in run top-23's floorplan) | bank-11, top-19; bank-14, top-23 |
| channels at most 12 um | 11.88 um at most | top-21, `make check-channels` |
| SLVT at most 28% of cells | bank 0.18%, top 0.83% | bank-11, top-21, `make check-slvt` |
| clock insertion at most 595 ps, skew at most 100 ps | flat across both levels at SS: insertion 604.5 ps (fails; run top-17: 569.3 ps), registers from 412.8 ps (`g_merge[0].u_merge.error_handle[5]`) to 604.5 ps (`u_bank2/fl_q_age[3]`), 191.7 ps of skew (fails) | top-21 with bank-11, `make clock-tree-check` |
| clock slew at most 60 ps (sign-off's clocks check) | top 54.5 ps at TT at worst, none of 7,281 clock pins over (run top-19: 7 over, 65.9 ps); the bank passes; port register skew at the top 51.1 ps at SS against 55.5 ps | top-21 |
| idle power at most 15% of full load | 6.12% of full load (passes; standard cells, final netlists with the flow's extraction) | top-21 with bank-11, `make check-idle-power` |
| static IR drop: 1.0% in a bank, 2.0% at the top, 3% per rail | bank 0.30% on VDD and 0.33% on VSS; top 1.44% on VDD and 1.48% on VSS (passes); 1.74% and 1.81% in sum (`make check-ir-split` passes) | bank-11, top-21 |
| no `fakeregfile_64x64` at any level | none in any netlist; the release is the installed platform without the macro's three views | `make check-withdrawn`, `make check-release` |
| 24,000 cells a partition, 14,000 at the top, six macros a bank | bank 22,749 cells after synthesis (run bank-14, mended RTL: 22,764), six macros; top 36,035 cells after synthesis (the plan, section Size, counts 35,642 in run top-8) | bank-11, top-19; bank-14 |

Status
------

**Release 1.0** is the build of commit 4478936 by one `make signoff` from a clean checkout, run to its end in 4 hours 52 minutes (runs bank-11 and top-19; [doc/release.rst](doc/release.rst)). In it the bank is **signed off**: its whole `signoff run` ends SIGNOFF PASS (28 checks) and `signoff run --release` passes too (29). The top is **not signed off**: its whole run ends SIGNOFF OPEN with 26 passed, open on slack, clocks and electrical, and its `--release` run fails on those three. Static drop, routing, LVS, DRC, crossings, macros and the lock pass. Every miss stands in `signoff/pending` with its figure, cause and attempts, and both whole runs are recorded in `runs/signoff.csv`.

- **The mended RTL: bank signed off, top not yet (records top-22 to top-24).** `make signoff` from a clean checkout of commit 0a333fc (runs bank-14 and top-23, started at 04:59) laid out the RTL with all three bad-commit mends. The bank's routed base passed sign-off's slack and electrical checks, so the slew step kept it, and its whole `signoff run` ends SIGNOFF PASS with 27 checks (setup +41.6 ps, hold +1.4 ps at FF; the lock check is not applicable in the clone and passes in the project), recorded in `runs/signoff.csv`; `make check-utilization` (53.59%) and `make scan-shift-bank` pass on it. The bank synthesizes to 22,764 cells, so its outline and the top's die are those of release 1.0 again, and so are the bump sites (commit fd6c281). The top's global route stage ended at setup -163.6 ps on the flow's estimate, in the drain's read return from the banks' `rr_valid` through the return select tree (run top-22, on the RTL with the first two mends: +7.0 ps, then -56.2 ps at sign-off after its route repair). Its detailed route took 2 hours to 2 markers and the route repair cleared them. Sign-off's slack and electrical checks on the route repair's database read setup -68.1 ps at SS on 153 endpoints, all in the drain, hold -26.0 ps at FF on 112 and 116 slew pins over. A first ECO round that also delayed the slot clock gates needed 1,928 hold buffers and its reroute stalled (record top-23). Run top-24 (record top-24, commit 975d554) ran the round again with the clock delay on the read return and skid registers only and up to eight swap passes: 631 hold buffers, and every signal net routed again in 2 hours 10 minutes, with one scan enable net left unfinished (14 Recheck markers). Sign-off's slack and electrical checks on it read setup -107.8 ps at SS on 13 endpoints (one load address net whose repair buffer routed with 1.3 ns of slew; the drain's worst is -5.8 ps), hold -59.7 ps at FF on 82 endpoints (scan links into the delayed registers) and 65 slew pins over. The second round met setup on sign-off's extraction before routing (+11.0 ps) and was routing when these records were written, so the top has no whole sign-off run on the mended RTL. Run top-22 (record top-22) added the DRT-1231 retries of the route repair (commit 60c67ec). The port lists of both levels are those of release 1.0.
- **Run top-21: the top is signed off on the RTL before the mends.** Three ECO rounds on release 1.0's route repair database, each on sign-off's extraction of the database before it (record top-21): the first (trial 5 of record top-20) routes every signal net again; the second and third keep every other wire, upsize the setup paths' buffers on the extraction, put a buffer in the middle channel beside each south bank's read return output over 304 ps, repair hold at 3 ps and route again the nets of sign-off's routing violations. The whole `signoff run` on the third round's database ends SIGNOFF PASS with 29 checks (setup +12.0 ps, hold +0.4 ps at SS, +3.0 ps at FF, no slew pin over, clock slew 54.5 ps at TT, routing, LVS and DRC clean), recorded in `runs/signoff.csv`, and the own checks, scan shift and hand-off pass on it. The flat checks across both levels still miss: the flat clock tree (insertion 604.5 ps, skew 191.7 ps) and, through it, flat timing on four port paths (setup -3.7 ps, hold -9.5 ps at FF), whose budgets count from a mean arrival that takes in the banks' later registers. `make signoff` now runs the three rounds after the route repair, but has not yet been run from a clean checkout with them (about 2 hours 20 minutes more by this run's stage times).
- Release 1.0 repeats run top-18 exactly: the bank's sign-off figures, the top's figures after its global route stage, its detailed route's violations by iteration and its whole sign-off run's figures are the same, and the top's final DEF is byte for byte the same, so the flow repeats at its pinned thread counts (record top-19). Run top-18 had stopped in the top's global route stage on GRT-0116 and was finished by hand.
- Flat clock tree (record top-19). The bank trunk's eight pins lie within 10 ps on the first global route, but from 241 to 329 ps on the detailed routes, where the north row's buffer drives both side lines over 330 um of wire; with the top's own registers spread from 413 to 559 ps, the flat tree misses its 100 ps of skew (194 ps) and its 595 ps of insertion (607 ps).
- ECO stage on the release's top (record top-20): five trials of a first round on the route repair's database; the best, which routes every signal net again, is run top-21's first round.
- Top power grid and bank input slew (record top-18): M8 and M9 straps 1.8 um every 12.5 um and bumps every 37.5 um for each rail give 1.44% and 1.48% of static drop, and the bank's views give every input the cells' 320 ps slew limit, which sign-off's slew check now counts.

WAYS stays at 4. It gives 22,764 cells a bank (run bank-14, the mended RTL), 5% under the estimate. WAYS = 5 would come nearer in cells but needs nine macros a bank, against the specification's six.

Coverage is 100% of lines and branches at both levels (one unreachable branch excluded, see [runs/coverage.rst](runs/coverage.rst)). On the mended RTL of commit 0a333fc the top's mutant check catches 29 of 30 and 20 of 20 (bars 26 and 14) and the bank's 28 of 30 and 17 of 20, and the bank's check passed in the whole run of bank-14. Survivors and the testbench's known weaknesses are listed in [runs/mutants.rst](runs/mutants.rst).

`make signoff` ran from a clean checkout to its end for the first time in release 1.0 (runs bank-11 and top-19, commit 4478936, 15 cores), in 4 hours 52 minutes. It built the memory release and the bank to its tree in 4 minutes, then the top's synthesis, placement and tree (14 minutes) beside the bank's routing; the bank's part, with its slew step and whole sign-off run, was done after 43 minutes. By run top-23's stage times, the top's routing, route repair and three ECO rounds on the mended RTL make it about 10 to 11 hours, so it has to run in parts from saved stages, and on the mended RTL it has not yet run to its end. The top's global route stage took 2 hours 2 minutes on 8 threads (most of it a hold repair stalled at `u_bank3/rd_sel[0]`), its detailed route 38 minutes on 14 threads (27.6 GB at its peak), the route repair, finish stage and GDS 29 minutes, its whole sign-off run 42 minutes on 8 jobs, and the hand-off views and the own checks beside one another 26 minutes. It ends `make signoff: FAIL in clock-tree-check flat-timing tobol_sq`, the top's open items. `signoff run --release` on each level then ran by hand (see [doc/release.rst](doc/release.rst)).

Documents
---------

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, handshakes, hash, status codes, visibility and flush rules, resets, registers |
| [doc/plan.rst](doc/plan.rst) | pipeline, bank and top microarchitecture, floorplan, clocks, power |
| [doc/release.rst](doc/release.rst) | release 1.0: build, contents, sign-off results, open items, rebuilding |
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
| `make release` | derives the memory release under `build/release/asap7` from the installed platform, leaving out the withdrawn `fakeregfile_64x64` and changing nothing else, which `make check-release` checks |
| `make flow-platform` | the platform that the flow runs on, `build/flow_platform/asap7`, which links to the release and takes `flow/lib/wire_model.tcl` as its `setRC.tcl` for the flow's wire capacitance (the plan, section Wire model); the flow's targets make it |
| `make bench` | builds the testbench with Verilator and runs its 12 runs; with `BENCH_WAYS=6`, `BENCH_RUNS=test=bad_commits,seed=11` and a `BENCH_BUILD` of its own, the banks take 6 ways |
| `make xprop` | four-state Icarus run: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make sq_bank-place`, `sq_bank-cts`, `sq_bank-final` | the bank through placement, clock tree, or routing, fill and GDS, in `build/sq_bank` |
| `make sq_bank-eco2` | the slew step on the routed bank, on sign-off's extraction of it: a buffer on each net over the slew limit (variant `eco2`, the bank's final database) |
| `make sq_bank-eco` | a repair round on the routed bank (variant `eco`), for a base that misses setup or hold; not part of `make signoff` |
| `make tobol_sq-eco` | the first ECO round on the route repair's database with sign-off's extraction of it (`TOP_ECO_PARASITICS`) and the bank's final views (variant `eco`): a clock delay of five buffers ahead of the drain's read return and skid registers, up to eight passes of threshold voltage swaps and upsizing for setup, each judged on that extraction, slew and hold repair, every signal net routed again, then the finish stage and GDS (records top-20, top-23 and top-24) |
| `make tobol_sq-eco2`, `make tobol_sq-eco3` | the second and third rounds, each on the round before with sign-off's extraction and routing violations of it (variants `eco2` and `eco3`, the top's final database): setup buffers upsized on that extraction, a buffer beside each bank output over 304 ps, hold repair at 3 ps, the nets of sign-off's routing violations routed again, every other wire kept (record top-21) |
| `make tobol_sq-route-repair` | the signal nets that the top's detailed route left markers on, routed again with every other net and cell in place, with up to 3 retries on DRT-1231, then the finish stage and the GDS (variant `repair`, the ECO rounds' source); on run top-17, 10 markers to none |
| `make sq_bank-abstract` | the bank's LEF and a Liberty view per corner, each in its own session |
| `make tobol_sq-place`, `tobol_sq-final` | the top, with the bank's views, in `build/tobol_sq` |
| `make signoff` | from a clean checkout: the bank to its tree, then the bank's routing and sign-off's extraction of it beside the top's flow up to its tree on the bank's views after the tree, then the top's routing on the routed bank's views beside the bank's slew step and whole sign-off run, then the top's route repair, finish stage and GDS, its three ECO rounds each on sign-off's extraction of the round before (sign-off's slack and electrical checks alone, with its routing check ahead of the third round, which routes its violations again), and the top's whole sign-off run on the third round's database with the bank's final views (each whole run with `--record`), the hand-off views and every own check; fails on any miss |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff`, the pin table of doc/integration.rst, and a read-back of every view (`make check-handoff`) |
| `make own-checks` | utilization, channels, SLVT share, IR split between the levels, clock slew limits and idle power |
| `make flat-timing`, `make clock-tree-check` | sta on both levels' final netlists and SPEFs (banks by `-path`), in both modes at SS and FF; core clock insertion and skew across the hierarchy |
| `make scan-shift-bank`, `make scan-shift-top` | shifts a pattern through every chain of the final netlist in Icarus and checks each chain's length and data |
| `make check-scan-isolation` | on the final netlists of both levels: every scan input reaches only scan flops' SI pins and scan outputs, and every scan enable follows `scan_en` through buffers, which is the proof behind the functional mode's false path from `scan_in` |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench,coverage` on the bank, the four-state check, the elaboration of the bank at 3 to 6 ways, the bank flow through global placement (with the scan chains stitched) and `signoff run --early` on it, the floorplan and scan check on the placed bank, top synthesis with `signoff run --early` on its netlist, the release against the installed platform, the check for the withdrawn macro, and every own check against its bad input under `tests/cases`. It ends with a line `N passed, N failed`.

The targets that the sign-off command does not measure are held by the project's own scripts under `scripts/`: scan shift, scan input isolation, flat timing and the flat clock tree, partition utilization, channels, SLVT share, the IR split, clock slew limits, idle power, the withdrawn macro in the release and the netlists, and the read-back of the hand-off views. Each is seen to fail on its bad input in `make ci`.
