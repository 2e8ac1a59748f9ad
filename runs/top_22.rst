Run top-22: the bad-commit mends laid out, and DRT-1231 in the bank's slew step
===============================================================================

Run top-22, with run bank-12 as its bank part, is ``make signoff`` in a clean clone of commit f47a2f5 with an empty build folder, started at 17:03 UTC. It is the first layout of the RTL with the bad-commit mends (commit 12ee8bf: the generation of a recent way in the bank's flush kill, and the drain's check of each read against its slot's commit sequence), and the first on the flow platform that applies the wire capacitance scale in the flow instead of the release (commit f47a2f5). The bank's ports and pins are those of release 1.0, because the drain takes the commit sequence from the ``rr_sequence`` outputs that the banks already had.

Checks of the mends
-------------------

The bench run ``bad_commits`` (seed 11) replays the two faults: a stale commit in a flush's cycle followed by the next handle of that way, in twelve cases of flush distance and commit kind, and a commit of a drained bank way or overflow entry that is taken, killed and taken again before the drain reads it, in ten rounds. On the RTL of commit 07c81f7 it fails with 72 errors, for example::

   BENCH ERROR cycle 119: bank 3 set 0, flush at insert + 1, stale commit of the drained way: store after the flushed insert got handle 306, expected 307 (drained store 306)
   BENCH ERROR cycle 264: round 0, bank 5 set 14: DRAINS reads 00000010, expected 0000000f
   BENCH ERROR cycle 293: round 0, bank 5 set 14: PROTOCOL_ERRORS reads 00000000, expected 00000001

On the mended RTL all twelve bench runs pass, ``bad_commits`` also with 6 ways a set (``BENCH_WAYS=6``). A copy of the mended RTL without the overflow buffer's sequence check fails the overflow rounds (30 errors), so each check is exercised. The top's sign-off function checks (``--only lock,design,bench,mutants,coverage``) pass, with 29 of 30 and 20 of 20 mutants caught; the bank's mutant check passed in run bank-12's whole run. Both Murphi models pass (``make model``: 13,013,760 and 8,589,957 states in 198 s and 107 s), and ``make ci`` passed from a clean clone at commit 72c92b0 (13 passed).

Stage times
-----------

.. code-block:: text

   17:03  start: memory release and flow platform, the bank's synthesis, floorplan, placement and tree (12 minutes)
   17:15  the top's synthesis, placement and tree (31 minutes, beside the bank's routing)
   17:21  the bank's detailed route (62 minutes on 6 threads, 3,132 violations after the first pass, 0 at the end;
          release 1.0: 24 minutes), fill and GDS
   18:26  sign-off's extraction and check of the bank's routed base
   18:30  the top's global route stage (58 minutes, 8 threads; release 1.0: 2 hours 2 minutes), beside the bank's
          slew step (67 minutes, see below) and the bank's whole sign-off run (28 minutes)
   19:28  the top's detailed route (14 threads, 32,043 violations after the first pass)
   21:41  detailed route ended at 3 markers (2 hours 13 minutes); route repair started, stopped with the session
   22:27  the build taken on by hand: bank-13's final database and sign-off run put in, the bank's views made again
   22:29  route repair: DRT-1231 and the fallback's complete route, stopped at 23:24
   23:25  route repair with retries (50 minutes), finish stage and GDS (20 minutes)
   00:51  sign-off's slack, electrical and routing checks on the repair's database (26 minutes)
   01:17  first ECO round: sizing, then the complete reroute of every signal net

The top's global route stage took half the time of release 1.0's. Its hold repair held longest at a scan link into an overflow entry's data register (``u_overflow.g_entry[1].stored_data[56]``, from -128 ps), where release 1.0's stalled at ``u_bank3/rd_sel[0]``; that register's gated group was one of the 29 late groups that the stage moved onto earlier tree nets (548 ps against a mean of 503 ps). The stage ended after 3,505 hold buffers (release 1.0: 2,071), with no overflow on either global route:

.. code-block:: text

   [INFO FLW-0975] after global routing and repair: setup 7.0 ps (TNS 0.0), hold 8.2 ps, 115 slew and 0 capacitance violations

Bank: routed base and slew step (run bank-12)
---------------------------------------------

Sign-off's check of the routed base (``--only electrical,slack``) gave setup +25.0 ps and hold +5.1 ps, with 6 pins over the slew limit at SS and 8 at FF on two nets (worst 333.7 ps at FF against 320 ps). The slew step split both nets with a ``BUFx6f`` and routed the four nets again, but the detailed route stopped at its start on a pin that the step had not touched, and the fallback routed every net again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_entries.entry_sequence\[85\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0982] DRT-1231 on 1 nets (net4459) after 0 retries, the wires of all 25323 signal nets destroyed, routing again

The complete route took 51 minutes and stopped at 140 markers, unchanged over its last 50 passes. The whole sign-off run on it ended ``SIGNOFF FAIL sq_bank (not signed off): 27 passed; failed: electrical``: setup +27.4 ps and hold +6.0 ps, routing and DRC passed despite the router's markers, but the new routes put 7 other pins over the slew limit (worst ``_27553_/B``, 328.7 ps at SS).

The flagged flop lies 25 um from the nearer of the two new buffers, so the pin did not lose its access to a neighbour. Three attempts on the same routed base followed, each in a clean clone with the bank's build copied from this run:

- The router keeps the pin access of its last run in the database, so a first attempt computed it again (``pin_access``) before the route, in a route repair of the 140 markers on the slew step's filled database (without it that repair had met DRT-1231 on ``entry_sequence[375]`` SE) and in the slew step itself. The repair passed the router's start, and was stopped to free the cores; the slew step met DRT-1231 on ``entry_sequence[85]`` SE again, at the end of the first pass (140 violations by then, where the base's own route had ended at none).
- Retries that destroy the wires of the net that the error names and route again (``ECO_ACCESS_RETRIES``, which the top's ECO rounds use), three at most. The first, with the scan enable net ``net4459`` routed again, passed the point of the error, and the step ended after 65 passes at 140 router markers (322 after the first pass, 140 from the fourth on, the count that the complete route of run bank-12 also stopped at), in 43 minutes. On the flow's extraction afterwards no pin is over the slew limit and setup (+36.7 ps) and hold (+4.2 ps at the fast corner) are those of the base. This is run bank-13: run bank-12's routed base with the slew step at the settings of ``mk/eco.mk`` (``BANK_ECO_ACCESS_RETRIES``, 3 retries at most).

The pin access change did not go into the tree, since it gave no finished run; the retries did.

Run bank-13: sign-off
---------------------

``signoff run signoff/sq_bank.toml --record -j 6`` on run bank-13's database (variant ``eco2``) ended in 21 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 185 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 1223 s
   figures: synth_cells=22629 die_area_um2=8181.2 core_area_um2=7987 cell_area_um2=3644.8 wire_length_um=2.7878e+05
            power_mw=20.5 period_ns=1.111 setup_slack_ns=0.024927 hold_slack_ns=0.005074 timed_endpoints=16742
   SIGNOFF PASS sq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bank's outline follows its synthesized area, so the mended RTL's 22,629 cells (release 1.0: 22,749) give a 90.45 um square instead of 90.72 um. ``make check-utilization`` gives 53.73% and ``make scan-shift-bank`` shifts both chains (65 and 64 bits). The router's 140 markers, which the base's own route did not have, are not seen by sign-off's routing, DRC and LVS checks; where they lie was not looked into.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - bank-11 (release 1.0)
     - bank-12 (complete route)
     - bank-13
   * - setup at SS
     - +35.4 ps
     - +27.4 ps
     - +24.9 ps
   * - hold
     - +1.9 ps
     - +6.0 ps
     - +5.1 ps
   * - slew pins over
     - 0
     - 7 (328.7 ps)
     - 0
   * - result
     - PASS, 28
     - FAIL on electrical, 27 passed
     - PASS, 28

Top: detailed route and route repair
------------------------------------

The top's detailed route ended after its 8 passes at 3 markers, in 2 hours 13 minutes on 14 threads (it shared the machine with the bank's runs and a CI run). The session of this ``make signoff`` ended during the route repair after it. The same build folder was then taken on by hand with the targets of ``make signoff``: the bank's final database and whole sign-off run replaced by run bank-13's (the same routed base, so the top's views for routing are unchanged), the bank's views made again from it (``make signoff-views``), then ``make signoff-top``, at commit 60c67ec.

The route repair routes again the one signal net of the 3 markers, but its route stopped at the end of the first pass on a pin that the repair had not touched, and the fallback destroyed the wires of every signal net:

.. code-block:: text

   [INFO FLW-0996] 1 signal nets of 3 markers routed again: net19422
   [ERROR DRT-1231] Pin u_drain.g_slot\[4\].stored\[76\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0982] DRT-1231 on 1 nets (net19430) after 0 retries, the wires of all 55657 signal nets destroyed, routing again

That is the fault of run bank-12's slew step, at the top. The complete route was stopped after its first pass (32,017 violations), and the route repair now takes the retries of the ECO rounds (``TOP_REPAIR_ACCESS_RETRIES``, 3, commit 60c67ec). With them one retry on the scan enable net ``net19430`` passed the error, and the route ended at 9 markers in one spot of the drain's rows near (353, 238) um (72 after the first pass, 9 from the fourth), in 50 minutes. The finish stage and GDS took 20 minutes more.

The top's die is 548.10 x 274.05 um with the 90.45 um bank, so every bump site moved by 0.27 um and the committed bump sites no longer matched the floorplan (``make signoff`` compares them). ``make bump-sites`` wrote them again (commit fccac22).

Sign-off's slack, electrical and routing checks on the route repair's database (26 minutes):

.. code-block:: text

   fail setup/func/SS: -0.056198 ns (at least 0), u_drain.bank_return_slot[0]$_DFF_P_/QN to u_drain.skid_store[46]$_DFFE_PP_/D; 72 of 17774 endpoints miss
   fail hold/func/FF: -0.011386 ns (at least 0), g_merge[1].u_merge.g_tail[1].stored[21]$_DFF_P_/QN to u_drain.g_slot[0].stored[21]$_DFF_P_/SI; 151 of 17794 endpoints miss
   fail slew/func/SS: 143 pins over; worst u_overflow.record3_addr[5]$_DFF_P_/SE 0.3745 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 1398 s

The worst setup path is new with the mend. It runs from the drain's return slot register through the comparison of the bank's returned sequence with the slot's and the bypass decision after it (``bank_return_stale``, ``bypass_bank``, six gates, 279 ps), then through three placement buffers that fan the select out to 52 loads (288 ps), into the skid register's input mux. Its launch register's clock arrives 118.6 ps after the capture register's (519.7 ps against 401.1 ps), the spread of the top's own tree that the flat clock tree row of the pending list describes. The flow's estimate after the global route stage had it met (setup +7.0 ps).

Top: first ECO round
--------------------

The first round (``make tobol_sq-eco``, started at 01:17 UTC) read sign-off's figures at the slow corner exactly, but saw hold at the fast and typical corners worse than sign-off did. The cause was not worked out; the round loads the three corners in one session, and sign-off times each in a session of its own.

.. code-block:: text

   [INFO FLW-0991] before: slow setup -56.2 ps (TNS -1090.3), hold -6.5 ps (TNS -15.5); fast setup 180.3 ps (TNS 0.0), hold -22.0 ps (TNS -797.7); typical setup 116.4 ps (TNS 0.0), hold -10.4 ps (TNS -35.5); 143 slew and 0 capacitance violations
   [INFO FLW-0938] swap pass 1: setup 10.7 ps on sign-off's extraction
   [INFO FLW-0984] 338 cells added, 0 removed, 14 resized, 101 swapped in flavour, 0 moved; wires of 364 nets destroyed

One pass of threshold voltage swaps (101 cells) met setup with its 10 ps margin on sign-off's extraction. Slew repair added 61 buffers on 74 nets and hold repair 209 buffers, and 8 repair buffers that legalization moved more than 20 um were undone. The complete reroute of the 55,995 signal nets went from 32,395 violations after its first pass to 32 after its eighth (1 hour 45 minutes on 14 threads), and the 24 nets of those markers were then routed again.

.. code-block:: text

   [INFO FLW-0936] 32 markers: 24 signal nets routed again for 16 iterations

The first pass of that repair ended at 648 violations (the route repair before it went from 72 to 9), at 03:40 UTC, and the round was still running when this record was written.

Not checked
-----------

- The end of the first ECO round, the second and third rounds, the top's whole sign-off run, the hand-off views and the project's own checks on the mended RTL: they had not ended when this record was written. The top's figures above are sign-off's slack, electrical and routing checks on the route repair's database and the round's own figures.
- The bank's routed base was not judged by a whole sign-off run; its figures come from sign-off's electrical and slack checks alone. Run bank-13's base is run bank-12's; ``make signoff`` with the retries was not run from a clean checkout, and the bank's hand-off views and flat checks with the top were not made from run bank-13.
- The wire capacitance scale now applied by the flow platform gave byte-identical bank databases through placement, bank views and top floorplan against the previous release (commit f47a2f5); later stages were not compared, because the RTL changed with it.
