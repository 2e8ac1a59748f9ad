Run top-23: a commit takes only an uncommitted entry
====================================================

Run top-23, with run bank-14 as its bank part, is ``make signoff`` in a clean clone of commit 0a333fc with an empty build folder, started at 04:59 UTC on 15 cores. It is the first layout of the RTL in which a bank's commit takes only an uncommitted entry (commit 0a333fc), on top of the bad-commit mends of run top-22, so that a store whose early commit counted for its insert in flight drains once. The ports of both levels are those of release 1.0.

Checks of the mend
------------------

The early commit rounds of the bench run ``bad_commits`` (seed 11) commit the handle that an insert in flight will receive, 0 to 4 cycles after the insert, then send the store's data and its own commit while ``drain_ready`` is low. Ten rounds use a bank way and ten an overflow entry of a full set. On the RTL before the mend the bank-way rounds with the commit 1 to 4 cycles after the insert fail, with 42 errors in all, for example::

   BENCH ERROR cycle 229: round 0, bank 1 set 7, way, early commit at insert + 1: 2 drains: I(177) I(177), expected 1: I(177); drain 2 is addr 0a89a8571b88e mask f0 data b9f2cfdf00000000
   BENCH ERROR cycle 300: round 0, bank 1 set 7, way, early commit at insert + 1: DRAINS (the store once) reads 00000003, expected 00000002
   BENCH ERROR cycle 329: round 0, bank 1 set 7, way, early commit at insert + 1: PROTOCOL_ERRORS (one of the two commits) reads 00000000, expected 00000001

The rounds with the commit in the insert's own cycle and all overflow rounds passed there too. On the mended RTL the default bench passes, and the rounds also pass with 6 ways a set. Sign-off's lock, design and bench checks pass at commit 79efb68 (the rounds first stood as a 13th run, which the design check refused: at most 12). The top's mutant check caught 29 of 30 and 20 of 20 and the bank's 28 of 30 and 17 of 20, each with its known survivors (``runs/mutants.rst``), and both Murphi models pass (``make model``: 13,013,760 and 8,589,957 states in 190 s and 114 s). ``make ci`` passed from a clean clone at commit ecd7312 (13 passed).

Stage times
-----------

.. code-block:: text

   04:59  start: memory release and flow platform, the bank's synthesis, floorplan, placement and tree (12 minutes)
   05:11  the bank's global route (8 minutes), beside the top's synthesis, placement and tree (05:13 to 05:50)
   05:19  the bank's detailed route on 6 threads: 10,949, 3,568, 2,911, 185, 7, 3, 3, 2, 2, 2 ... 0 violations (64 minutes)
   06:26  sign-off's extraction, slack and electrical checks on the bank's routed base (2 minutes), the bank's views
   06:31  the top's global route stage (8 threads), beside the bank's slew step and whole sign-off run
   07:36  the top's detailed route on 14 threads (2 hours)
   09:38  route repair (58 minutes), finish stage and GDS (12 minutes)
   10:48  sign-off's extraction, slack and electrical checks on the route repair (6 minutes); the run was stopped
          in its routing check
   15:26  by hand in the same build folder at commit 06c513b: ECO round 1 on 14 threads, repairs until 16:12, then the complete
          reroute, stopped at 19:00

The top waited 40 minutes at its tree for the bank's routed base. The bank's detailed route now runs on 10 threads in ``make signoff`` (``BANK_ROUTE_JOBS``), since it overlaps the top's own flow for about 20 minutes only.

Bank: run bank-14
-----------------

The bank's synthesis gives 22,764 cells (run bank-12, before this mend: 22,629), so its outline is a 90.72 um square again, as in release 1.0, and the top's die 549.18 x 274.59 um. The committed bump sites were those of the 90.45 um bank, so ``make bump-sites`` wrote them again (commit fd6c281); the file equals release 1.0's.

Sign-off's check of the routed base passed its slack and electrical checks (83 s), so the slew step found nothing to split and its database is a copy of the base:

.. code-block:: text

   [INFO FLW-0991] before: slow setup 24.4 ps (TNS 0.0), hold 24.9 ps (TNS 0.0); fast setup 226.6 ps (TNS 0.0), hold 7.4 ps (TNS 0.0); 0 slew and 0 capacitance violations
   [INFO FLW-0990] no violation, the eco variant is a copy of .../sq_bank/base/6_final.odb

The step's figures come from the flow's SDC with three corners in one session. Sign-off reads hold at FF 6.0 ps tighter (+1.4 ps) and setup at SS 17.2 ps looser (+41.6 ps).

The whole ``signoff run signoff/sq_bank.toml --record -j 6`` ended in 16 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 969 s
   figures: synth_cells=22764 die_area_um2=8230.1 core_area_um2=8035.3 cell_area_um2=3659.1 wire_length_um=2.8214e+05
            power_mw=20.283 period_ns=1.111 setup_slack_ns=0.041611 hold_slack_ns=0.00142 timed_endpoints=16742
   SIGNOFF PASS sq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which lies outside the project's own folder; in the project it passes (commit 79efb68). The die area is 8,230.1 um2 against the goal's 8,231. ``make check-utilization`` gives 53.59% and ``make scan-shift-bank`` shifts both chains (65 and 64 bits).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - bank-11 (release 1.0)
     - bank-13
     - bank-14
   * - setup at SS
     - +35.4 ps
     - +24.9 ps
     - +41.6 ps
   * - hold at FF
     - +1.9 ps
     - +5.1 ps
     - +1.4 ps
   * - slew pins over
     - 0
     - 0
     - 0
   * - outline
     - 90.72 um square
     - 90.45 um square
     - 90.72 um square
   * - result
     - PASS, 28
     - PASS, 28
     - PASS, 27 (lock not applicable)

Top: global route stage
-----------------------

The top's global route stage took 67 minutes on 8 threads (06:31 to 07:39) and ended far from setup closure, where run top-22's ended at +7.0 ps:

.. code-block:: text

   [INFO RSZ-0094] Found 2578 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2242 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3418 hold buffers.
   [INFO FLW-0975] after global routing and repair: setup -163.6 ps (TNS -13424.7), hold 7.6 ps, 45 slew and 0 capacitance violations

Setup repair stopped at -127.2 ps on 226 endpoints, and the hold repair after it took 36 ps more. Every one of the worst endpoints is a bit of the drain's read return register (``u_drain.bank_return_data[16]`` and its neighbours). The path starts at ``u_bank4/rr_valid``, which leaves the south-west bank 477 ps after its clock pin, and runs through two wire buffers, the AND that qualifies the bank's return, and eight more buffers of the select tree (fanouts up to 5) into the return data multiplexer (``AO32``, ``OR4``, ``OA21``). On the placement estimate of the same database (a probe with OpenSTA) it misses by 50.9 ps, so the global routes add about 110 ps to it. On that estimate the bank's clock pin sees the clock at 329 ps and the return register at 409 ps, 58 ps ahead of the mean arrival at the top's registers after the tree (467 ps), so the register's clock takes back part of the cycle from this path. This is the path class of record top-21's worst (``u_bank0/rr_valid`` into ``u_drain.bank_return_addr[47]``, +12.0 ps at sign-off after three ECO rounds), and of run top-22's worst after its route repair, there behind a return register clocked 118.6 ps late.

The cause of the difference to run top-22 was not found. The top's RTL is the same, and the bank's views differ in the bank's own layout (run bank-14 against bank-12) and in its outline (90.72 against 90.45 um). The hold repair stalled for about 20 minutes at a scan link into the merge's tail register (``g_merge[0].u_merge.g_tail[2].stored[10]`` SI, from -79.9 ps).

Top: detailed route and route repair
------------------------------------

The top's detailed route ran alone on 14 threads from 07:36 to 09:36 (2 hours, peak 30.7 GB): 32,638, 10,640, 8,881, 956, 213, 32, 25, 25 and 2 violations by iteration. The route repair (09:38 to 10:36) routed again the two signal nets of the two markers (``_02121_`` and ``_18763_``) without a retry; each of its first two router passes took 26 to 28 minutes over the whole die, although two nets had changed (72 violations, then 3, 2, 2 and 0). Its finish stage and GDS ended at 10:48.

Top: sign-off's checks on the route repair
------------------------------------------

Sign-off's slack and electrical checks on the route repair's database (``signoff run signoff/tobol_sq.toml -D variant=repair --only slack,electrical,routing -j 8``, with the routing check that ``make signoff`` then still ran; the run was stopped in its routing check, so it has no routing figure):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 320 s
           fail slew/func/SS: 116 pins over; worst u_steer.ins_record_valid$_SDFF_PN0_/SE 0.4931 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 321 s
           fail setup/func/SS: -0.068115 ns (at least 0), u_overflow.drain_return_slot[0]$_DFFE_PP_/QN to u_drain.g_slot[0].u_gate.u_gate/ENA; 153 of 17774 endpoints miss, by 3.028 ns in all
           fail hold/func/FF: -0.026012 ns (at least 0), u_core_reset_sync.sync_stage2/QN to u_bank3/rst_n; 112 of 17794 endpoints miss, by 0.3164 ns in all

So sign-off reads setup 95 ps better than the flow's global route estimate (-163.6 ps). The setup misses at SS, grouped by endpoint and startpoint (worst, count):

.. code-block:: text

   -68.1    7  u_drain.g_slot[*].u_gate.u_gate/ENA        <- u_overflow.drain_return_slot[*]
   -67.7   28  u_drain.bank_return_data[*]/D              <- u_bank4/rr_valid
   -56.5   66  u_drain.g_slot[*].stored[*]/D              <- u_drain.present_slot[*]
   -51.2    4  u_drain.drain_data[*]/D                    <- u_drain.present_slot[*]
   -43.1   30  u_drain.skid_store[*]/D                    <- u_overflow.drain_return_slot[*]
   -42.6    7  u_drain.skid_store[*]/D                    <- u_drain.present_slot[*]
   -40.6    1  u_drain.g_slot[*].u_gate.u_gate/ENA        <- u_drain.present_slot[*]
   -34.8    3  u_drain.bank_return_addr[*]/D              <- u_bank4/rr_valid
   -27.2    2  u_drain.bank_return_mask[*]/D              <- u_bank4/rr_valid
   -23.3    3  u_drain.bank_return_data[*]/D              <- u_bank5/rr_drain
   -15.6    2  g_merge[*].u_merge.overflow_younger/D      <- u_bank3/rk_valid

Every miss lies in the drain. The worst path into a slot's clock gate runs through LVT gates of size 1 (a ``NOR2x1`` with 8 loads at 254 ps of slew, then an ``AO221x1`` on 25 fF at 323 ps). The bank return path from ``u_bank4/rr_valid`` runs through eight SLVT buffers of size 12 to 24, so threshold voltage swaps cannot help it. The hold misses at FF are the reset and request inputs of ``u_bank3`` (-26.0 ps at ``rst_n``, -19.2 ps at ``ins_valid``) and scan links of 4 to 9 ps; the slew misses are the scan enable pins of the overflow buffer's registers (up to 493 ps). A probe with OpenSTA on the same database and extraction shows why swaps alone cannot close the return path. Its buffers zigzag across the south-west quarter (from the bank at y = 5 um up to the qualifying ``AND2x6`` at y = 201 um, back down to y = 96 um and up again to the drain at y = 205 um), so the path spends 762 ps between the bank's pin and the return register. The registers that these paths end on launch paths with slack to spare:

.. code-block:: text

   registers                      worst path in    worst path out
   u_drain.bank_return_data[*]    -67.7 ps         +581.3 ps
   u_drain.bank_return_addr[*]    -34.8 ps         +601.0 ps
   u_drain.bank_return_mask[*]    -27.2 ps         +618.9 ps
   u_drain.skid_store[*]          -43.1 ps         +638.6 ps
   u_drain.g_slot[*].stored[*]    -56.5 ps         +460.2 ps
   u_drain.drain_data[*]          -51.2 ps         output ports

ECO round 1
-----------

Two changes to the round follow from this (commit 06c513b). The swap passes now upsize cells in place as well as swapping their flavour (``TOP_ECO_SWAP_SEQUENCE``, default ``vt_swap,sizeup``), which keeps every wire, so the passes are still judged on sign-off's extraction. And the round delays the clock of the return registers, the skid register and the slots' clock gates by a chain of five ``BUFx2`` on each of their leaf nets (``TOP_ECO_SKEW_REGISTERS``, ``top_delay_clock_pins`` in ``flow/tobol_sq/eco.tcl``): 60 leaf nets, 300 buffers. The drain's output registers (``drain_data``) are port registers, so they keep their clock. With three buffers a chain the passes stopped at -18.6 ps; with five:

.. code-block:: text

   [INFO FLW-0991] before: slow setup -68.1 ps (TNS -3028.0), hold -2.4 ps (TNS -4.4); fast setup 188.8 ps (TNS 0.0), hold -26.0 ps (TNS -548.3); typical setup 137.4 ps (TNS 0.0), hold -6.1 ps (TNS -8.6); 116 slew and 0 capacitance violations
   [INFO FLW-0938] swap pass 1: setup -26.6 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 2: setup -20.0 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 3: setup -18.6 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 4: setup 5.3 ps on sign-off's extraction

The cost is hold. The delayed clock gates move the clock of 976 slot registers too, and hold repair then found 1,813 endpoints (mostly scan links into the delayed registers) and inserted 1,928 hold buffers. With 60 slew buffers, 20 of them undone after legalization, the round added 4,600 cells, and its complete reroute of 61,225 signal nets converged far more slowly than the base's detailed route:

.. code-block:: text

   iteration        0       1       2      3      4      5      6
   base (07:36)  32,638  10,640   8,881    956    213     32     25   ... 2 after 8 iterations, 2 hours
   round 1       42,003  18,487  17,227  7,928  6,616  6,057  5,699

Its later passes kept only about four of the 14 threads busy (iteration 5: 80 minutes of processor time in 20 minutes), so a few regions held the router. They were not located, since the router writes its markers only at its end. The cells that the round added lie mostly in the drain, where the delayed slot gates move 976 registers and hold repair put its buffers. The round was stopped at 19:00, 2 hours 48 minutes into the reroute, with 5,699 violations after its seventh pass, since it could not reach a routed database and a whole sign-off run in the time left.

The clock delay on the slot gates was the costly part: it moves 976 registers, against 257 for the read return and skid registers alone, and their scan links and the paths into them from registers that keep their clock are what hold repair buffered. A probe with OpenSTA on the route repair's database and sign-off's SS extraction delays only the read return and skid registers (57 leaf nets) and runs one pass of swaps and upsizing:

.. code-block:: text

   endpoint                              clock delay only    after one pass
   u_drain.g_slot[0].u_gate.u_gate/ENA   -67.6 ps            -31.7 ps
   u_drain.drain_data[19]/D              -50.6 ps            -26.6 ps
   u_drain.g_slot[2].stored[9]/D         -45.1 ps             -2.2 ps
   g_merge[0].u_merge.overflow_younger   -15.6 ps             -1.1 ps
   u_drain.bank_return_data[*]           met                  met

A second probe times both corners (SS and FF Liberty, sign-off's SS and FF extraction, the bank's slow and fast views) and counts the endpoints below 0 as each delay is added, without repair. It counts the same 153 and 112 as sign-off on the route repair:

.. code-block:: text

   clock delay                                       setup at SS    hold at FF    worst setup at SS
   none                                              153            112           -68.1 ps (slot gate enable)
   read return and skid registers, 5 x BUFx2         80             311           -67.6 ps (slot gate enable)
   and the slot gates, 2 x BUFx2                     11             914           -50.6 ps (drain_data[19])

Two buffers on the slot gates take their enable path from -67.6 to -28.6 ps and nearly triple the hold misses. So the slots' enable path needs either more passes of upsizing or at most a small delay of the gates. ECO round 1 has no database and no sign-off figures, so rounds 2 and 3 and the whole sign-off run were not run.

Not checked
-----------

- The top's ECO rounds, its whole sign-off run, the hand-off views and the own checks on the mended RTL were not run, so the top on the mended RTL has no sign-off result beyond the step on its route repair above, and no figure of the README's targets table comes from it.
- Sign-off's routing check on the route repair's database did not finish (the run was stopped in it).
- The clock delay's effect on the flat clock tree (``make clock-tree-check``) was not measured. The delayed registers stay inside the spread of the top's own registers at SS (374 ps before, about 450 ps after, against 413 to 560 ps in record top-19), but the gate delay was not read from an extraction.
- The cause of the difference to run top-22's global route stage (+7.0 ps against -163.6 ps) was not found.

Next
----

- The first round again, with the clock delay on the read return and skid registers only (257 registers), so that hold repair stays near its usual size, and the slots' enable path closed by upsizing or by a delay of one or two buffers on the eight slot gates, judged with hold at FF before the round routes.
- The return select tree's placement: its buffers run twice across the south-west quarter, and a tree built again along the path from each bank to the drain would shorten the 762 ps from the bank's pin to the return register.
- ``make signoff`` now takes about 10 to 11 hours by these stage times (the bank and the top's global route 2.5 hours, the top's detailed route 2 hours, route repair 1 hour, three rounds with their steps and the whole run 4 to 5 hours), so it has to run in parts from saved stages, or the route repair's two full-die router passes (58 minutes for two nets) and the first round's complete reroute have to become incremental.

