Run top-20: five ECO trials on the release's routed top
=======================================================

Run top-20 is the top's ECO stage (``make tobol_sq-eco``, ``flow/tobol_sq/eco.tcl`` with ``flow/lib/eco.tcl``) run five times on the route repair's database of release 1.0 (run top-19, commit 4478936), with sign-off's SS, TT and FF extraction of that database from the release's whole sign-off run and the bank's final views (run bank-11). Each trial ran on 14 threads in the release's build folder as the flow variant ``eco``, from the flow files of commits cbf723e to e8fc82c (trials 1 to 3 from working changes between cbf723e and 6feacb4). No trial was taken to a whole sign-off run; the figures below are the round's own timing on the flow's OpenRCX extraction of its routed result, and for trial 5 also sign-off's slack, clocks, electrical and routing checks. That extraction times the unchanged route repair's database exactly as sign-off does (a probe with the repair's ``6_final.spef``: setup -25.05 ps at SS, hold -10.81 ps at SS and -15.82 ps at FF, sign-off's figures), so the after-figures compare with sign-off's before-figures.

Before: sign-off's figures
--------------------------

With sign-off's extraction loaded at all three corners the round reads the whole run's figures exactly:

.. code-block:: text

   [INFO FLW-0991] before: slow setup -25.1 ps (TNS -157.7), hold -10.8 ps (TNS -20.2); fast setup 213.0 ps (TNS 0.0),
   hold -15.8 ps (TNS -635.6); typical setup 151.9 ps (TNS 0.0), hold -1.0 ps (TNS -1.0); 77 slew and 0 capacitance violations

What changed in the stage
-------------------------

- The typical corner is loaded (``CORNERS = slow fast typical`` for the variant, with ``TYPICAL_LIB_FILES`` in the top's configuration), for sign-off's clock slew limit of 60 ps there and hold at TT.
- A second driver for a clock net with a register or clock gate pin over a clock slew threshold at one corner (``top_split_clock_nets``): the sinks fall into two groups, and the group away from the driver moves to a copy of the driver on the same input net, placed at the group's centre.
- ``repair_design`` at 5% of slew margin in the round (the flow places with 20%), and a buffer that drives a net still over that threshold once the far buffers are undone gets the BUFx16f of its flavour in place (``top_upsize_slew_drivers``).
- DRT-1231 (a pin without access point): the wires of the nets it names are destroyed and routing starts again, up to four times, before the complete reroute (``ECO_ACCESS_RETRIES``).
- A complete reroute of every signal net on its guides after the round (``ECO_REROUTE_ALL``), and a marker repair that routes the nets of any markers left again for 16 iterations (``ECO_MARKER_ITERATIONS``).
- Setup repair limited to a list of moves (``ECO_SETUP_SEQUENCE``; ``vt_swap`` alone in trial 4), and a swap between threshold voltage flavours of one cell counted apart: the kit draws the flavours alike but for their implant layer, so such a cell stays locked in legalization and its nets keep their wires.

The trials
----------

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - trial
     - settings
     - round
     - result
   * - 1
     - setup 5 ps, hold 2 ps, clock threshold 56 ps at TT on every clock input pin
     - 24 clock nets split, the bank trunk's six among them (``bank_clk_upper_right_1/A`` at 228.9 ps at TT); hold repair then found 2,603 endpoints and added 1,934 buffers by its own count, 3,588 cells in all
     - stopped before routing: the trunk sets the banks' latency, on which the banks' interface timing rests; sign-off counts the clock pins of registers and clock gates only (7,281), not the tree's buffer inputs, so the step now takes CLK pins only
   * - 2
     - as 1, CLK pins only; the routes of untouched nets kept
     - 4 leaf nets split (worst 65.9 ps at ``u_overflow.g_entry[4].stored_addr[10]``), 39 slew buffers of which 16 were undone over the banks, 6 drivers upsized, 17 setup endpoints mended by 9 resizes (+11.4 ps on the estimate), 467 hold buffers for 435 endpoints (61 by repair's own count); 494 cells added
     - detailed route 4,559 / 430 violations, DRT-1231 at ``g_merge[0].u_merge.g_tail[0].stored[19]/D`` in the second iteration (the same pin as in record top-19's trial, whose neighbours the round does not touch), retried on its net, then stuck at 348 markers from the fifth to the eighth iteration (212 shorts, most on M2 and M3 in the middle of the north strip, x 260 to 380 um); setup -164.4 ps at SS, hold -31.0 ps at FF; stopped in the slew step
   * - 3
     - as 2, every signal net routed again on its guides
     - the same round (494 cells)
     - detailed route 29,067, 7,711, 6,330, 318, 51, 5, 5, 0 violations (run top-19's base: 29,096 ... 4), 47 minutes; setup -153.6 ps at SS (TNS -310.4 ps), hold -16.8 ps at FF (TNS -466.2 ps), -2.0 ps at TT, 19 slew violations; stopped in the slew step
   * - 4
     - setup 10 ps by ``vt_swap`` alone, hold 1 ps, no clock split, the routes of untouched nets kept, marker repair of 16 iterations
     - 6 flavour swaps (+10.9 ps on the estimate), 39 slew buffers of which 16 undone, 6 drivers upsized, 212 hold endpoints; 240 cells added, 7 resized, 255 nets routed again
     - detailed route 2,280 / 189 violations, DRT-1231 at the same pin, retried, then 146 markers from the sixth iteration on; the marker repair routed their 102 nets again for 16 iterations and ended at 146; setup -13.3 ps at SS (TNS -49.7 ps), hold -1.7 ps at SS, -5.4 ps at FF (TNS -20.0 ps), +0.3 ps at TT, 8 slew violations; stopped in the slew step
   * - 5
     - as 4, with setup swaps in passes that each read sign-off's extraction again, and every signal net routed again on its guides; no slew step
     - swap pass 1: 18 flavour swaps, setup +7.1 ps at SS on sign-off's extraction (pass 2 found nothing more); 39 slew buffers of which 16 undone, 6 drivers upsized, 212 hold endpoints; 240 cells added, 7 resized, 18 swapped
     - detailed route 28,926, 7,768, 6,098, 311, 34, 18, 18, 0 violations, 48 minutes, DRT-1231 did not come; setup -2.1 ps at SS (1 endpoint), hold -2.2 ps at SS, -7.5 ps at FF (TNS -25.8 ps), -0.1 ps at TT, 9 slew violations; the whole stage 49 minutes

Trial 5's own report (``6_eco.rpt``, the flow's extraction of the routed result after the round):

.. code-block:: text

   figure                         before        after
   slow_setup_wns_ps               -25.1         -2.1
   slow_setup_tns_ps              -157.7         -2.1
   slow_hold_wns_ps                -10.8         -2.2
   fast_hold_wns_ps                -15.8         -7.5
   fast_hold_tns_ps               -635.6        -25.8
   typical_hold_wns_ps              -1.0         -0.1
   slew_violations                    77            9
   round 1: 240 cells added, 0 removed, 7 resized, 18 swapped in flavour, 495 nets rerouted, 0 routing violations, 2882 s

Sign-off on trial 5
-------------------

``signoff run signoff/tobol_sq.toml -D variant=eco --only slack,clocks,electrical,routing -j 12`` on trial 5's database (its own extraction, the bank's final views) gave:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.002137 ns, u_bank0/rr_valid to u_drain.bank_return_addr[47]$_DFF_P_/D; 1 of 17606 endpoints miss
         fail hold/func/SS: -0.002204 ns, u_steer.g_load[0].u_queue.head_data[2]$_DFFE_PP_/QN to u_steer.g_load_bus[0].bus_tag[2]$_DFF_P_/D; 2 of 17626 endpoints miss
         fail hold/func/TT: -0.000139 ns, the same path; 1 of 17626 endpoints misses
         fail hold/func/FF: -0.007527 ns, g_merge[0].u_merge.head_entry[11]$_DFF_P_/QN to u_overflow.g_search[0].u_search.query_addr[30]$_DFF_P_/SI; 6 of 17626 endpoints miss, by 0.01672 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 9 pins over; worst place19019/A 0.3637 ns (at most 0.32), place19237/A 0.3476 ns
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row tobol_sq:clocks: remove the row
   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 1 in routing/violations.txt: g_merge[1].u_merge.ld_tag[0] and net20300 at 246.447 270.639 um

The shift mode shows the same misses. The clock slew limit at TT passes on this database (the release's: 7 pins over, 65.9 ps) although the round left the clock nets alone; the complete reroute changed their wires, and which of them brought the leaf pins under 60 ps was not read. The clocks check fails only because the pending row has nothing left to cover here; the row stays, since it covers the release's database, which ``make signoff`` still signs off. Sign-off's routing check finds one M3 corner spacing in the north strip that the router's own count (0) does not list, so the route repair stage, which reads the router's report, would not have seen it either. DRC, LVS and the rest of the whole run were not run on this database.

Paths read and causes
---------------------

Each after-figure was read on the trial's routed database with its own extraction, in OpenSTA with sign-off's SDC (probes of trials 2 to 4 at SS and FF).

- Trials 2 and 3, setup: ``u_bank3/rk_port`` through ``place19772``, ``place19771`` and ``_51339_`` into ``g_merge[0].u_merge.overflow_younger``. On sign-off's extraction that path misses by 8.7 ps with ``_51339_`` a NOR3x1 in SLVT (165.6 ps behind 31.7 fF on ``place19771``'s net). Setup repair sized it up to a NOR3x2 in LVT, judged on the placement estimate of the nets it touched; routed, the cell takes 302.9 ps and the path misses by 153.6 ps. The size-up of ``_39894_`` (AO32x1 in SLVT to AO32x2 in LVT) and of ``_42034_`` (AND5x1 to AND5x2) are of the same kind.
- Trial 3, hold: the five worst hold endpoints at FF are all sinks of ``clknet_3_5__leaf_u_overflow.g_search[1].u_search.query_clk``, the leaf net that the clock slew step split: its driver shows 70.9 ps of delay at FF after the split, so the capture clock reaches ``u_overflow.g_search[1].u_search.query_addr[0]`` at 343.9 ps, and hold misses by 16.8 ps at the SI pin behind two hold buffers. A change to a clock net is repaired against an estimate and moves every sink's latency once routed.
- Trial 4, setup: ``u_bank0/rr_valid`` into ``u_drain.bank_return_addr[47]`` through ``place18262`` and ``place18260`` (BUFx6f, now in SLVT) misses by 13.3 ps, and four more return register bits by 3.6 to 12.3 ps. The swaps kept every wire, but repair judged them on the placement estimate of the swapped cells' nets (+10.9 ps), 24 ps better than the extraction of the same wires reads.
- Routing: with the other wires in place the router stops at 146 to 348 markers, in the middle of the north strip just above the north banks' top edge (y 200 to 207 um, x 260 to 380 um) and over the middle channel (y 95.7 um, on nets that the round created, such as ``net32568`` on M5 and M6), and routing their nets again for 16 iterations does not lower the count. Every signal net routed again on its guides ends with no router marker, as the base does (trials 3 and 5); sign-off read trial 5 only, and found one corner spacing.
- Slew: 77 pins over the limit before, 8 after trial 4's round (8 nets over 315 ps for the slew step, which was stopped).
- DRT-1231 at ``g_merge[0].u_merge.g_tail[0].stored[19]/D`` came in trials 2 and 4, whose routes kept the other wires, and in record top-19's trial, at a flop whose neighbours are the same as in the base (read in trial 2's placement); one retry with the wires of its net destroyed got past it each time. The complete reroutes of trials 3 and 5 did not meet it.

Decision and what stays open
----------------------------

Trial 5 is the nearest the top has come: a route with no router marker and one corner spacing in sign-off's routing check, setup 2.1 ps short on one endpoint, hold 7.5 ps short at FF on six, nine slew pins, and the clock slew limit met. Once every net is routed again, paths move by a few ps against the estimate on which the round repaired them (hold repaired to +1 ps ended at -7.5 ps at FF), so one round does not close on its own. ``make signoff`` keeps signing off the route repair's database, since no whole sign-off run (DRC, LVS) has yet judged an ECO database, and the ECO stage stays a stage run by hand, with trial 5's settings as its defaults in ``mk/tobol_sq.mk``, the slew step among them off (trial 5 ran with ``TOP_ECO_SLEW_LIMIT_PS`` empty). Not tried: a second, small round on trial 5's database (six hold endpoints, one setup endpoint, nine slew pins) with the other wires kept, which trials 2 and 4 suggest may leave markers in the dense middle of the north strip; the whole sign-off run on an ECO database; the ECO stage inside ``make signoff`` (about an hour more). The pending rows of slack, electrical and clocks keep run top-19's figures, with these trials among their attempts.
