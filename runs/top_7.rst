top-7: the 90.72 um bank, repeater rows, a fed power grid and the drain's result register
========================================================================================

Run top-6 ended its whole sign-off run with SIGNOFF FAIL on seven classes (record top-6). Run top-7 starts from synthesis and takes one fix for each class whose cause was read from top-6's reports, on the bank of run bank-6 (90.72 um square, views from its database after the tree).

.. list-table::
   :header-rows: 1

   * - class in top-6
     - cause read
     - change in top-7
   * - IR drop 18.1% on VDD, 7.5% on VSS
     - the worst points lie on the first row above the north banks (y = 196.29 um) and on the rows of the middle crossing (265.9, 100.44); those rails lie inside the bank grid's 1 um halo or reach no M7 strap
     - bank grid halo 0.5 um, under the rows' 0.81 um; rows along the whole channel between the bank rows
   * - 51,759 V6 spacing markers
     - pdngen's M2-to-M7 via stacks in the strips put the V6 cuts 34 nm apart
     - ``-cut_pitch {0.08 0.08}`` on that connection, as on the bank's M6-to-M7 one
   * - setup -180 ps, 1,146 drain endpoints
     - ``u_bank4/rr_drain`` reached the slot clock gates' enables at 1,556 ps against 1,376 ps; the gates sit 116 ps above their registers (breakdown in the plan, section Drain)
     - the banks' drain result registered before the slot decision (RTL, one cycle of latency)
   * - south-row inputs up to -140 ps, ``scan_out[9]`` -196 ps, 528 slew pins
     - no row between the north strip and the south banks' pins, so repeaters stood about 200 um apart
     - rows along the channel between the bank rows, for repair buffers only; scan outputs leave the functional mode's setup check
   * - ``scan_out[18]``, ``scan_out[19]`` without a port buffer
     - the stitch hangs those ports straight on a flop's functional net, after the flow buffered the ports
     - a buffer for each such port after the stitch (``flow/tobol_sq/place.tcl``)
   * - port skew 88 ps, clock slew 118.8 ps at TT, flat insertion 617 ps
     - the late leaf ``clknet_5_31_0`` (156 um) behind a long-wire repeater feeds ``u_inject_sync`` and ``u_steer.rd_sel``; 91 of the 93 slow pins are leaf nets of the overflow's gated trees driven by BUFx8 over 72 to 122 um
     - clock buffers upsized or their nets split for 45 ps of slew at SS, late free-tree leaves moved onto earlier nets, a BUFx12 beside each bank pin at the end of the bank trunk
   * - detailed route: 25,464 markers in the first pass, 137 minutes
     - M2 end-of-line keep-outs and shorts between abutting cells' pins in the dense middle of the north strip
     - one site of placement padding on each side of every cell

Trial top-7a
------------

A trial on top-6's netlist with the new floorplan, power grid and hooks ran to the tree and was stopped there for the run proper. Every rail segment of its floorplan has an M2 via within 12 um (run top-6: one VDD rail at y = 196.29 um with none over 54 um), and after placement the channel between the bank rows held 818 repair buffers and 17 other cells:

.. code-block:: text

   [INFO FLW-0951] 672 rows cut over the bank array, 1344 pieces kept beside it and in the channel between the rows
   [INFO FLW-0960] 1 placement blockages removed from the channel between the rows
   [INFO FLW-0961] 8 ports given a buffer
   channel y 95.58-107.46: place 700 _ 13 output 1 input 3 wire 118 u_steer 1

Run top-7
---------

Synthesis of the new RTL gives 35,642 cells (eight banks, 7,146 flops), 646 more than top-6's netlist. Figures are the flow's at SS with placement parasitics and the bank's views after its tree, and rest on the register files' typical view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - top-6
     - top-7
   * - die
     - 543.78 x 271.89 um
     - 549.18 x 274.59 um
   * - wire length after detailed placement (HPWL)
     - 0.82 m
     - 0.82 m
   * - setup after placement and repair
     - -16.0 ps (``scan_out[9]``)
     - +2.4 ps
   * - mean clock arrival, top registers and banks
     - 484 and 482 ps
     - 461 and 470 ps
   * - hold buffers after the tree
     - 5,777
     - 5,879
   * - setup after the tree and repair
     - -331 ps (``scan_out[9]``)
     - -28.9 ps (a drain slot gate's enable, from ``drain_ready``)
   * - global route overflow
     - 0 (usage 11.88%)
     - 0 (usage 11.79%)

.. code-block:: text

   [INFO FLW-0969] 143 clock buffer sizes raised and 86 nets split for a slew of 45 ps at the slow corner
   [INFO FLW-0968] 4 delay buffers ahead of bank leaves; bank pins from 237 to 238 ps
   [INFO FLW-0964] 1 delay buffers; mean arrival at the top's registers 461 ps, at the banks' 470 ps
   [INFO FLW-0970] 13 late leaf buffers moved onto earlier tree nets

The drain's worst path is no longer the bank's result: it now starts at ``drain_ready``, whose 500 ps input budget and the 45 ps wire from the south edge leave the slot decision and the gate's 49 ps setup 48 ps short at the tree's stage. The ready outputs ``commit_ready`` and ``flush_ready`` read -72 ps at the same stage.

Detailed routing
----------------

Detailed routing ran 8 iterations on 8 threads in 134 minutes and ended with 49 violations, 43 of them M3 shorts between a signal net and a VDD or VSS via stack of the grid in the north strip:

.. code-block:: text

   iteration      0      1      2     3     4    5    6    7    8
   violations 26163   6122   5418   503   123   55   50   49   49

   [INFO DRT-0199]   Number of violations = 26163.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2025     84   2886    101    569     63    273     43    327      0      0
   eolKeepOut           0   5634      0    910      0   1225      0    385      0    365      0      6

The placement padding did not shorten the route: the first pass met 26,163 markers against top-6's 25,464, with as many M2 end-of-line keep-outs, and took 42 minutes against 41. Its cause is therefore not the abutment of neighbouring cells' pins. The padding is still in the flow, untested against a run without it. The route converged one iteration later than top-6's, and its remainder sits on the stacks from the M2 rails to the M7 straps, which now have the 0.08 um cut pitch (top-6 ended with 4 M3 spacings to VSS there).

Sign-off
--------

The bank's ECO stage did not converge (record bank-6), so the top was finished with the bank's routed base: its GDS merged into the top's, and its views for sign-off written from ``base/6_final.odb`` with sign-off's extraction of it. The whole run was started with ``--record`` and ``-D bank_variant=base`` on 10 cores. It ran 80 minutes, most of it in DRC, and ended SIGNOFF FAIL with 19 checks passed; its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv, gatesim, crossings (9 of 9), bench, coverage, mutants, rtl, power, placement, grid, parasitics,
         corners, constrained, exceptions, sdc, design, size, lock
   OPEN  ir           drop/VDD: 2.423 % (at most 2), 17 mV at place14211 (230.904, 200.61)
                      drop/VSS: 2.5681 % (at most 2), 18 mV at place13622 (246.051, 96.66)
   OPEN  clocks       slew/func/TT: 67.638 ps (at most 60), u_overflow.g_entry[5].stored_mask[2]$_DFF_P_/CLK; 9 of 7146 pins over
   OPEN  slack        setup/func/SS: -0.1596 ns, u_overflow.g_search[1].u_search.query_mask[0] to ...candidate_q4[3]; 57 of 17356 endpoints miss
                      output_setup/func/SS: -0.019159 ns, u_core_reset_sync.sync_stage2/QN to commit_ready
                      hold/func/FF: -0.060144 ns, u_drain.g_slot[2].stored[103] to u_overflow.g_search[0].u_search.query_addr[44]/SI; 991 endpoints
   OPEN  electrical   slew/func/SS: 676 pins over; worst place15582/A 0.5542 ns
   OPEN  routing      43 M3 shorts and 6 M3 spacings to VDD and VSS
   FAIL  lvs          7 shorts
   FAIL  structure    undriven: port_buffer_scan_in_16_.A to _19_.A; drivers: scan_in[16] to scan_in[19]
   FAIL  macros       lef/sq_bank: 9 differences from the LEF that the layout was made with
   FAIL  levels       sq_bank: no run of its own has judged this GDS
   OPEN  drc          rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (370.61, 197.20)

.. list-table::
   :header-rows: 1

   * - class
     - top-6
     - top-7
   * - static IR drop, VDD / VSS
     - 18.1% / 7.55%
     - 2.42% / 2.57%
   * - port register skew
     - 88 ps (fail)
     - passes
   * - clock pins over 60 ps of slew at TT
     - 93, worst 118.8 ps
     - 9, worst 67.6 ps
   * - setup at SS
     - -180 ps (drain slot gates, 1,190 endpoints)
     - -159.6 ps (overflow search, 57 endpoints)
   * - hold at FF
     - -21.4 ps (276 endpoints)
     - -60.1 ps (991 endpoints)
   * - slew pins at SS
     - 528
     - 676
   * - router markers
     - 13
     - 49
   * - DRC markers beyond a stock block's
     - 51,759 (V6 spacing)
     - 1 (M3 corner spacing)

What the changes fixed: the power grid now feeds every row (the worst drops sit under the densest logic, next to the north banks and in the channel, 0.4 to 0.6 points over the top's 2%), the drain's result register removed the drain class of setup misses, the port skew passes and the slow clock pins fell from 93 to 9.

What is new or worse, and why:

- The worst setup is now a skew between the overflow search's gated branch, whose registers are clocked at 584 ps, and the free tree at 445 ps. The tree's new passes (upsizing, late leaves moved, bank leaves balanced) run after the tree builder balanced the gated branches, and nothing balanced them again.
- Hold misses at FF grew from 276 to 991, on scan links between units whose branches now differ by as much, and with the bank's final views in place of the views after its tree that the flow repaired against. The top's ECO stage, which repairs hold on sign-off's extraction and the final views, has not yet written a database (its detailed route on run top-6's database ran past 36 minutes at 60% of the first pass).
- The scan enable's tree reaches the clock gates' SE pins with up to 534 ps of slew, most of the 676 slew pins. The flow times ``scan_en`` free with a 300 ps budget, and the repair left its long nets to the gates.
- The structure, LVS and macros failures have causes in this pass's own changes: the input port buffers (the netlist leaves the port apart from its buffer), the M3 stacks of the grid (the router's 49 markers), and the bank LEF written after the tree. The first and last are fixed in the flow for the next run; the M3 markers are not.

Own checks on run top-7 and bank-6's base: IR split 2.73% and 2.90% (pass), utilization 53.29% (pass), channels 11.88 um (pass), SLVT 0.17% and 2.20% (pass), clock slew limits (pass, none set). Scan shift passes the banks' 16 chains and reads the top's four as broken, and flat timing, the flat clock tree and idle power stop without a figure, all four because of the netlist's port buffer wiring above.
