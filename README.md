Tobol-SQ
========

Tobol-SQ is the late-binding, address-banked store queue of one core of a server processor, in SystemVerilog and taken through an OpenROAD flow on ASAP7 at a 900 MHz core clock. A store takes an entry when its address resolves. An address hash steers it to one of eight bank partitions (`sq_bank`, 16 sets of 4 ways, six `fakeregfile_32x46` each), and the top (`tobol_sq`) adds an eight-entry overflow buffer, hash steering with bank-conflict arbitration, the age merge of bank and overflow hits, the in-order drain to the L1 data cache and AHB-Lite registers. Loads get the bytes of the youngest older store that overlaps them, 7 cycles after their query.

The design is not signed off. The bank of the current RTL is signed off (run bank-14, commit 0a333fc). The top of the current RTL is not: its layout (run top-26, commit df1415c and the ECO round mends of commits c2c91ac and 89bb42e) passed its detailed route and route repair, and its ECO rounds were under way when this was written, with no whole sign-off run. The top's last finished layout and sign-off is run top-21, built from the files of commit 7a7e56e, whose RTL predates the bad-commit mends (commits 12ee8bf and 0a333fc) and still holds the three faults that they remove. In it a stale commit in the cycle of a flush that kills a new insert lets the next store get the old handle, a bad commit whose entry a later store takes and commits drains that store out of order and twice, and a commit of the handle of an insert in flight followed by the store's own commit drains it twice. The flat clock tree and flat timing across both levels miss as well (see `signoff/pending`).

![top of run top-21 (commit 7a7e56e, RTL before the mends) after its third ECO round: banks red, standard cells blue](runs/tobol_sq_routed.png)

Targets and results
-------------------

Each figure names its run and the commit whose files made it. Runs bank-14 (commit 0a333fc) and top-26 (commit df1415c) are of the current RTL. Runs top-21 (commit 7a7e56e) and bank-11 (commit 4478936, release 1.0) are of the RTL before the mends, and the top's figures of run top-21 were measured with bank-11's views. Paths through the register files rest on their typical-only view, so every timing figure is an estimate.

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | bank +41.6 ps; top +12.0 ps; flat across both levels -3.7 ps on 1 endpoint (fails, the input `commit_valid`); top of the current RTL -46.4 ps on 23 endpoints before its ECO rounds (sign-off's slack check on the route repair's database) | bank-14, 0a333fc; top-21, 7a7e56e; flat top-21 with bank-11; top-26, df1415c |
| hold, 8 ps uncertainty, at every corner | bank +1.4 ps at FF; top +0.4 ps at SS, +3.5 ps at TT, +3.0 ps at FF; flat -9.5 ps at FF (fails, the outputs `sth_handle[10]`, `sth_handle[0]`, `scan_out[18]`); top of the current RTL -18.2 ps at FF on 186 endpoints before its ECO rounds | bank-14, 0a333fc; top-21, 7a7e56e; top-26, df1415c |
| AHB-Lite clock 250 MHz, asynchronous | sign-off's crossing check passes at both levels | bank-14, 0a333fc; top-21, 7a7e56e |
| modes functional and scan shift at 100 MHz | both modes timed in sign-off; every chain shifts in simulation of the final netlists (bank 2 chains, top 20 chains and 38,344 flops across both levels) | bank-14, 0a333fc (`make scan-shift-bank`); top-21 with bank-11 (`make scan-shift-top`) |
| load result within 8 cycles | 7 cycles | sign-off's bench workload, bank-14, 0a333fc |
| sustained 2 searches, 1 insert, 1 data write, 1 drain a cycle | 5.000 transfers a cycle | sign-off's bench workload, bank-14, 0a333fc |
| partition utilization 54% | 53.59% | bank-14, 0a333fc (`make check-utilization`) |
| die area (goals) | bank 90.72 um square, 8,230.1 um2 (at most 8,231); top 549.18 x 274.59 um, 150,799 um2 (at most 150,800) | bank-14, 0a333fc; top-21, 7a7e56e, the same floorplan in top-25, df1415c |
| channels at most 12 um | 11.88 um at most | top-21, 7a7e56e (`make check-channels`) |
| SLVT at most 28% of cells | bank 0.18%, top 0.83% | bank-11, 4478936; top-21, 7a7e56e (`make check-slvt`) |
| clock insertion at most 595 ps, skew at most 100 ps | flat at SS: insertion 604.5 ps (fails), registers from 412.8 to 604.5 ps, skew 191.7 ps (fails) | top-21 with bank-11 (`make clock-tree-check`) |
| clock slew at most 60 ps | bank passes; top 54.5 ps at TT at worst, none of 7,281 clock pins over; the current RTL's drain delay chains 39.2 ps at worst on the placement estimate (a probe, not sign-off's check) | bank-14, 0a333fc; top-21, 7a7e56e; top-26, df1415c |
| idle power at most 15% of full load | 6.12% | top-21 with bank-11 (`make check-idle-power`) |
| static IR drop: 1.0% in a bank, 2.0% at the top, 3% per rail | bank 0.30% on VDD, 0.33% on VSS; top 1.44% and 1.48%; 1.74% and 1.81% in sum | bank-11, 4478936; top-21, 7a7e56e (`make check-ir-split`) |
| no `fakeregfile_64x64` at any level | none in any netlist; the release is the installed platform less the macro's views | every commit (`make check-withdrawn`, `make check-release` in `make ci`) |
| 24,000 cells a partition, 14,000 at the top, six macros a bank | bank 22,764 cells after synthesis, six macros; top 36,790 cells after synthesis | bank-14, 0a333fc; top-25, df1415c |

Status
------

- **Bank, current RTL: signed off.** Run bank-14 (`make signoff` from a clean checkout of commit 0a333fc) ends its whole `signoff run` SIGNOFF PASS with 27 checks at setup +41.6 ps and hold +1.4 ps at FF, recorded in `runs/signoff.csv` (the lock check is not applicable in a clone and passes in the project). Runs bank-15 and bank-16 of commit df1415c repeat it exactly (records top-23, top-25 and top-26).
- **Top, current RTL: not signed off.** Runs top-22 to top-24 laid it out and repaired it in ECO rounds without reaching a whole sign-off run (records top-22 to top-24). Since commit df1415c the drain's useful skew is built in the clock tree stage instead of the first ECO round (the plan, section Clocks). Run top-25 of that commit stopped during its detailed route (record top-25). Run top-26, the same commit again, routed with no marker in 68 minutes, and sign-off's slack and electrical checks on its route repair read setup -46.4 ps at SS on 23 endpoints (the slots' clock gate enables), hold -18.2 ps at FF and 109 slew pins over, against -68.1 ps on 153 endpoints in run top-23 (record top-26). Its first ECO round met setup on sign-off's extraction, but left the overflow buffer's entry 3 clock gate (an `ICGx1` on which the tree's late-group pass had hung six leaf buffers) at 375 ps of slew at SS and its registers at 632 ps, and the second round's size session crashed OpenSTA. Both are mended (commits c2c91ac and 89bb42e: the rounds give such a gate an `ICGx4`), and the first round was running again from the route repair when this was written. Its complete reroute ended at 38 markers, and their repair was running when these records were written (record top-26).
- **Top, RTL before the mends: signed off in run top-21.** Three ECO rounds on release 1.0's route repair database, each on sign-off's extraction of the database before it, with the files of commit 7a7e56e. Its whole `signoff run` ends SIGNOFF PASS with 29 checks (setup +12.0 ps, hold +0.4 ps at SS and +3.0 ps at FF, no slew pin over), and the own checks, scan shift, scan isolation and hand-off pass on it, except the two flat checks below (record top-21).
- **Flat checks across both levels: missing.** On runs top-21 and bank-11 the flat clock tree reaches 604.5 ps of insertion and 191.7 ps of skew at SS, and flat timing misses by 3.7 ps of setup at SS and 9.5 ps of hold at FF on port paths whose budgets count from a mean arrival that takes in the banks' later registers. Both stand in `signoff/pending` with their causes and attempts. Neither has been measured on the current RTL.
- **Release 1.0** is the build of commit 4478936 by one `make signoff` from a clean checkout (runs bank-11 and top-19), in which the bank is signed off and the top is not ([doc/release.rst](doc/release.rst)).
- **Scripts no longer run by default.** The first ECO round's clock delay (`top_delay_clock_pins` in `flow/tobol_sq/eco.tcl`, set by `TOP_ECO_SKEW_REGISTERS` in `mk/tobol_sq.mk`) made the drain's useful skew in run top-24. It is the default at commit 2fca950, the last before the tree stage took it over, and runs there with `make tobol_sq-eco`. It stays in the tree with an empty default.

`make signoff` has not run to its end on the current RTL. By run top-26's stage times up to its first ECO round and run top-21's after it, it takes about 7 hours on 15 cores: the bank to its whole sign-off run 39 minutes, beside which the top reaches its global route stage in 30 minutes; the top's global route stage 52 minutes, its detailed route 68 minutes, the route repair, finish stage, GDS and sign-off step 12 minutes, the first ECO round with its complete reroute 54 minutes, the second and third rounds with their steps about 2 hours, the whole sign-off run about 40 minutes, and the hand-off views and own checks about 30 minutes. Release 1.0's `make signoff`, on the RTL before the mends and without the ECO rounds, ran to its end in 4 hours 52 minutes.

WAYS stays at 4. It gives 22,764 cells a bank (run bank-14), 5% under the estimate. WAYS = 5 would come nearer in cells but needs nine macros a bank, against the specification's six.

Coverage is 100% of lines and branches at both levels (one unreachable branch excluded, see [runs/coverage.rst](runs/coverage.rst)). On the current RTL the top's mutant check catches 29 of 30 and 20 of 20 (bars 26 and 14) and the bank's 28 of 30 and 17 of 20, and the bank's check passed in the whole run of bank-14. Survivors and the testbench's known weaknesses are listed in [runs/mutants.rst](runs/mutants.rst).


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
| `make tobol_sq-eco` | the first ECO round on the route repair's database with sign-off's extraction of it (`TOP_ECO_PARASITICS`) and the bank's final views (variant `eco`): up to eight passes of threshold voltage swaps and upsizing for setup, each judged on that extraction, slew and hold repair, every signal net routed again, then the finish stage and GDS (records top-20, top-23 and top-24) |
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
