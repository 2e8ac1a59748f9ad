Run top-21: three ECO rounds on the release's routed top
========================================================

Run top-21 takes the top from release 1.0's route repair database (run top-19, commit 4478936) through three ECO rounds, each on sign-off's SS, TT and FF extraction of the database before it: the first round is trial 5 of record top-20 (``make tobol_sq-eco``, every signal net routed again), and the second and third (``make tobol_sq-eco2`` and ``make tobol_sq-eco3``, new here) keep every other wire. Each ran on 14 threads in the release's build folder, beside nothing else; sign-off's extraction of each round came from ``signoff run signoff/tobol_sq.toml -D variant=VARIANT --only slack,clocks,electrical,routing -j 12``. The bank is run bank-11, the release's, with its final views. Two trials of the second round came first (trials 6 and 7 below); the files of the final commit made the second and third rounds of the result, and the first round's database is trial 5's, made by the same settings (``mk/tobol_sq.mk``).

What changed in the stage
-------------------------

- A round can take another round's database as its source, in a flow variant of its own (``TOP_ECO_VARIANT``, ``TOP_ECO_SOURCE_VARIANT``); ``tobol_sq-eco2`` and ``tobol_sq-eco3`` are such rounds, with sign-off's extraction and routing violations of the round before.
- Bank outputs over 304 ps of slew (5% under the kit's 320 ps) get a ``BUFx12f`` beside the bank's pin, in the middle channel (``top_split_block_nets``). The south row's read return runs from its pins on the channel side over the north bank to the merge, 137 to 214 um of routed wire behind the bank's port buffer; the resizer puts its buffer halfway, over the north bank, and the legalizer takes it 20 to 45 um away, so the stage undoes it, and the driver is the bank's, so there is nothing to upsize. Of trial 5's nine slew pins, seven were such nets (``place19019/A`` behind ``u_bank6/rr_data[30]``, 363.7 ps).
- Buffers on the setup paths within the margin are upsized in place, judged on sign-off's extraction in a session of their own (``flow/tobol_sq/eco_sizes.tcl``): with no estimate set up there, a swapped buffer's nets keep their extracted wires and only the pin capacitances change. The session reads the extraction again at the end and stops (FLW-0948) if the judged setup differs from it by more than 0.5 ps; a bad input that estimated the parasitics after every swap stopped it so (judged +0.55 ps, -2.14 ps read again). The worst path of trial 5, ``u_bank0/rr_valid`` into ``u_drain.bank_return_addr[47]``, ran through two ``BUFx6f`` in SLVT with 21 and 24 loads; threshold voltage swaps found nothing more on it (every cell of the path was already SLVT).
- The nets that sign-off's routing check names (``routing/violations.txt``) lose their wires and are routed again with the round's nets: trial 5's one M3 corner spacing, between ``g_merge[1].u_merge.ld_tag[0]`` and ``net20300``.
- The driver of a net whose repair buffer was undone gets the larger size of its kind in place, as a net still over the slew threshold does. The joined net is timed on the placement estimate, which in trial 7 read ``net18828`` under the threshold while its extraction put ``_39947_/A1`` at 320.7 ps.

Rounds and trials
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - round
     - settings
     - round
     - result (sign-off's checks where run)
   * - 1 (record top-20, trial 5)
     - setup 10 ps by VT swaps in passes on sign-off's extraction, hold 1 ps, slew margin 5%, every signal net routed again
     - 240 cells added, 7 resized, 18 swapped in flavour, 495 nets; detailed route 48 minutes, no router marker
     - setup -2.1 ps at SS (1 endpoint), hold -2.2 ps at SS, -0.14 ps at TT, -7.5 ps at FF (6); 9 slew pins; 1 M3 corner spacing; clock slew at TT met
   * - 2, trial 6
     - on round 1: hold 2 ps, bank outputs buffered, sign-off's routing violations routed again, the other wires kept
     - 101 cells added (78 hold buffers, 16 bank output buffers), 5 swapped, 204 nets; route 24 minutes, no router marker
     - the flow's extraction: setup -0.8 ps at SS, hold -0.6 ps at FF, no slew violation; not taken to sign-off
   * - 2, trial 7
     - as trial 6, hold 3 ps, buffer sizes on the extraction
     - 5 buffers upsized (setup -2.14 to +10.00 ps as judged), 173 cells added (150 hold buffers), 361 nets; route 29 minutes, no router marker
     - setup +12.0 ps at SS, hold -0.53 ps at FF on 2 scan links, 1 slew pin at 320.7 ps (``_39947_/A1``); routing passes; clock slew at TT 54.5 ps, met
   * - 2 (the result)
     - as trial 7, with the undone nets' drivers upsized
     - 5 buffers upsized, 173 cells added (150 hold buffers, 16 bank output buffers, 7 repair buffers), 7 resized (the 5 sizes and 2 drivers of undone nets, ``place18743`` and ``place18829`` to ``BUFx16f``), 1 swapped, 361 nets; detailed route 1,382, 112, 73, 3, 2, 2, 0 violations, the round 29 minutes, the stage 30
     - setup +12.0 ps at SS (``u_bank7/rr_valid`` into ``u_drain.bank_return_addr[26]``), hold +3.1 ps at SS, +5.1 ps at TT, -0.535 ps at FF on the same 2 scan links; no slew pin over (worst 312 ps); clock slew at TT 54.5 ps; routing passes
   * - 3
     - as round 2, on round 2
     - no size chosen, 6 hold buffers, 12 nets; detailed route 63, 27, 4, 0 violations, the round 35 minutes (each pass of the router covers the whole die), the stage 37
     - the flow's extraction: setup +12.0 ps at SS, hold +0.4 ps at SS, +3.0 ps at FF, +3.5 ps at TT, no slew violation; the whole sign-off run below

Paths read and causes
---------------------

- Setup, trial 5: ``u_bank0/rr_valid`` leaves the bank 510 ps after its clock pin and reaches ``u_drain.bank_return_addr[47]`` through ``place19890``, ``_36708_``, ``wire21207``, ``wire21206``, ``place18262`` and ``place18260`` (both ``BUFx6f`` in SLVT, 21 and 24 loads, 30.0 and 35.5 fF), an ``AO32x2`` with 128.7 ps of output slew and ``place16163`` ahead of an ``OR4x2``. On sign-off's extraction, the two ``BUFx6f`` as ``BUFx12f`` gain 15.3 ps between them (probe with OpenSTA, replace_cell); the sizes session chose those two, ``place16163`` and two ``BUFx2`` on other return paths.
- Hold after round 2: ``g_merge[0].u_merge.head_entry[30]`` into ``u_overflow.g_search[0].u_search.query_addr[19]/SI`` and ``u_steer.g_load[0].u_queue.head_data[2]`` into ``u_drain.slot_handle[22]/SI``, scan links with one and two ``BUFx2`` hold buffers, 0.5 ps short at FF: the buffers were repaired to 3 ps on the placement estimate of their nets and routed faster than it.
- Slew after trial 7: ``net18828``, from ``place18829`` (a ``BUFx2`` in the middle channel) over 142 um to ``_39947_`` in the north strip. Repair split it with a buffer over ``u_bank3`` that the legalizer moved 21.2 um, so the buffer was undone, and the joined net, timed on the estimate, read under the threshold, so its driver stayed. ``net18742`` (``place18743``, a ``BUFx3``) is the other net of that kind; both were undone in trials 5, 6 and 7.
- Routing: with every other wire kept, the second round's detailed route started at 1,092 to 1,382 violations in its first pass and ended with none in each trial, where trials 2 and 4 of record top-20 (240 to 494 cells, routed the same way) stuck at 146 and 348 markers.

Sign-off
--------

``signoff run signoff/tobol_sq.toml --record -j 8`` on the third round's database (variant ``eco3``, now the variant of ``signoff/tobol_sq.toml``), with the pending rows of slack, electrical and clocks taken out before it, ended in 47 minutes (DRC 2,457 s of it):

.. code-block:: text

   SIGNOFF PASS tobol_sq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.011996 ns, u_bank7/rr_valid to u_drain.bank_return_addr[26]$_DFF_P_/D
   pass hold/func/SS: 0.000439 ns; hold/func/TT: 0.003464 ns; hold/func/FF: 0.003029 ns
   pass slew/func/SS: 0 pins over; worst place16620/A 0.312 ns (at most 0.32)
   pass slew/func/TT (clocks): 54.507 ps (at most 60); port_skew/func/SS/core_clk: 0.051068 ns (at most 0.05555)
   pass drop/VDD: 1.4399 %, drop/VSS: 1.4763 % (at most 2); mutants 29 of 30 and 20 of 20 caught
   figures: cell_area_um2=7456.7 wire_length_um=1.1359e+06 power_mw=195.75 setup_slack_ns=0.011996 hold_slack_ns=0.000439

Routing, LVS, DRC, crossings, macros, grid, equivalence, gate-level simulation and the lock pass; runs/signoff.csv holds the run's figures. The bank stays at run bank-11 (SIGNOFF PASS, 28 checks, its row in runs/signoff.csv unchanged).

Project checks on the third round's database with run bank-11 (``make signoff``'s checks and hand-off, run by hand in the same build folder):

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - check
     - result
     - verdict
   * - ``make flat-timing``
     - setup -3.7 ps at SS on 1 endpoint (``commit_valid`` into ``u_steer.commit_ready``), hold -9.5 ps at FF (TNS -25.2 ps) at the outputs ``sth_handle[10]``, ``sth_handle[0]`` and ``scan_out[18]`` and at ``u_bank3/fl_q_valid`` (-0.4 ps); hold +0.4 ps at SS, setup +177.4 ps at FF, shift setup +612.0 ps
     - fails
   * - ``make clock-tree-check``
     - insertion 604.5 ps at SS against 595 ps, skew 191.7 ps against 100 ps; the top's 7,221 registers from 412.8 to 560.1 ps (mean 483.3 ps), the banks' 31,072 from 477.1 to 604.5 ps (mean 534.2 ps); fast corner 411.5 ps and 154.4 ps
     - fails
   * - ``make own-checks``
     - utilization 53.92%, channels 11.88 um, SLVT 0.18% and 0.83%, IR split passes, idle power 6.12% of full load
     - passes
   * - ``make scan-shift-top``, ``scan-shift-bank``, ``check-scan-isolation``, ``check-withdrawn``
     - all 20 chains shift (38,344 flops); isolation and the withdrawn macro pass
     - pass
   * - ``make handoff``
     - 22 files of both levels read back; the pin table of the integration notes rewritten from this database
     - passes

The flat misses are port paths. Their budgets count from the mean clock arrival at the registers (sign-off's ``at_mean_arrival``), and flat that mean takes in the banks' registers, 51 ps later on average than the top's own; the top's own run, which times the banks by their views, meets the same ports (output hold +27.3 ps at FF). Their cause is the flat tree's skew (pending row ``clock_tree``), which the ECO rounds did not touch.

What went unchecked
-------------------

- ``make signoff`` was not run from a clean checkout with the three rounds in it. The first round's database is trial 5 of record top-20, made by the settings that ``tobol_sq-eco`` keeps; the second and third rounds ran with the files of this commit but for comments; their sign-off steps ran with ``--only slack,clocks,electrical,routing``, where ``make signoff`` runs ``slack,electrical,routing``. By the stage times here the rounds and their steps add about 2 hours 20 minutes to the 4 hours 52 minutes of release 1.0.
- Trials 6 and 7 and the first round were not taken to a whole sign-off run.
- In the third round the log counts "wires of 0 nets destroyed" for 6 hold buffers and 12 rerouted nets, where the second round destroyed the wires of 179 of its 361 nets (the others new); why the touched nets had no wire at that point was not worked out. The router ended with no violation and sign-off's routing and LVS checks pass on the result.
- ``signoff run --release`` was not run on this database; release 1.0 is unchanged.
