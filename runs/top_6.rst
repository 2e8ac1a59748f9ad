top-6: no rows over the bank array, the first routed top
========================================================

Run top-5 had kept cells out of the channels between the bank columns with placement blockages, and its global route still overflowed 19,327 times, in the channel between the bank rows (4,833 cells there) and in the window left open for the bank trunk's root. Its detailed router ended the first iteration with 98,469 violations after 59 minutes and was stopped.

Run top-6 starts from top-5's netlist (same synthesis, bank views from the first bank ECO stage) and changes two things.

- The placement rows over the whole bank array are cut away at the floorplan (``flow/tobol_sq/channels.tcl``), except 4 um of rows at the middle of each of the three crossings of the channels. The tap cells follow the cut, so no blockage meets a tap cell, and no cell can be legalized into a channel.
- The bank trunk's root moves to the north strip above the middle channel, and each trunk line has its one buffer at its end (``flow/tobol_sq/clock_trunk.tcl``): the south row's row buffer stands on the middle crossing and its two side buffers on the outer crossings, so nothing of the trunk needs a row inside a channel.

.. code-block:: text

   [INFO FLW-0951] 706 rows cut over the bank array, 1454 pieces kept beside it and at the crossings

.. image:: tobol_sq_place.png

After placement the channels hold no cell; 563 cells (trunk, repair and hold buffers) stand on the three crossings.

.. list-table::
   :header-rows: 1

   * - figure
     - top-5
     - top-6
   * - placer's routing overflow (last routability iteration)
     - 2.4% of tiles
     - 2.0% of tiles
   * - wire length after detailed placement (HPWL)
     - 0.93 m
     - 0.82 m
   * - mean clock arrival, top registers and banks (flow, SS, placement parasitics)
     - 592 and 586 ps
     - 484 and 482 ps
   * - hold buffers after the tree
     - 9,768
     - 5,777
   * - setup after the tree and repair (flow, SS)
     - -256 ps
     - -331 ps (``scan_out[9]``)
   * - global route overflow
     - 19,327
     - 0 (usage 11.9%)
   * - detailed routing
     - stopped in iteration 1 (98,469 after iteration 0)
     - 13 violations after 8 iterations, 137 minutes on 8 threads

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2328897        304711           13.08%             0 /  0 /  0
   M4             2525778        352906           13.97%             0 /  0 /  0
   M6             1742010        201155           11.55%             0 /  0 /  0
   M7             2775407        150471            5.42%             0 /  0 /  0
   Total         14455865       1717216           11.88%             0 /  0 /  0

The detailed router started with 25,464 violations, most of them M2 end-of-line keep-outs and shorts in the dense middle of the north strip, and came down to 13 in its eighth iteration (peak 32.9 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25464.
   [INFO DRT-0199]   Number of violations = 4627.
   [INFO DRT-0199]   Number of violations = 3326.
   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0199]   Number of violations = 13.
   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      4      1      1      0
   Short                1      1      1      1      2

Timing at global route
----------------------

On the global routes (slow corner, estimated parasitics) setup is -487 ps (TNS -17,960 ps) and hold -14.6 ps. The worst paths are new: with no rows along the channels, the wires of the south row's pins cross the north row on M7 and their repeaters stand in the north strip or on the crossings.

.. code-block:: text

   scan_out[9] (output)                 1054.8 1542.0 -487.2 (VIOLATED)
   scan_out[8] (output)                 1054.8 1380.4 -325.6 (VIOLATED)
   u_bank4/scan_in[1] (sq_bank)         1408.7 1578.5 -169.8 (VIOLATED)
   u_bank7/ld0_age[9] (sq_bank)         1347.8 1487.9 -140.1 (VIOLATED)
   u_drain.g_slot[0].u_gate.u_gate/ENA (ICGx1_ASAP7_75t_L) 1371.2 1482.6 -111.4 (VIOLATED)

``scan_out[9]`` is the end of a chain in the south-west bank (``u_bank4``), timed in the functional mode as a core output with 555 ps outside. Its net crosses the die to the east edge through two buffers of 354 and 418 ps each, placed about 200 um apart because no row lies on the way. The bank inputs of the south row (``ld0_age``, ``dw_data``) miss by up to 140 ps the same way. The drain slots' clock gate enables, top-5's worst paths, now miss by 78 to 111 ps. These are the work of an ECO round on the routed top with sign-off's extraction, and of repeater sites for the south row.

First ECO round on the routed top
---------------------------------

``make tobol_sq-eco`` runs the bank's ECO procedures on the routed top with sign-off's SS and FF extraction of it (``flow/tobol_sq/eco.tcl``, 4 threads, setup margin 25 ps, hold margin 10 ps). On that extraction the flow's own timing read:

.. code-block:: text

   [INFO FLW-0991] before: slow setup -199.0 ps (TNS -84341.1), hold -13.1 ps (TNS -47.8);
     fast setup -101.2 ps (TNS -173.1), hold -26.7 ps (TNS -1457.7); 544 slew and 0 capacitance violations

Slew repair buffered 333 nets (252 buffers) and setup repair brought the worst path to -154.5 ps (``scan_out[9]``, 1,347 endpoints), and then the incremental global route stopped the round:

.. code-block:: text

   [INFO RSZ-0038] Inserted 252 buffers in 333 nets.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The net behind the error was not identified within this run, so the round wrote no database and the top has no ECO result. The same procedures ran clean on the bank, where no cell is moved outside rows that are cut away; a buffer that repair put over the bank array and the legalizer moved up to 200 um is the first suspect.

Sign-off run and the project's checks
-------------------------------------

The GDS merge first stopped on the banks, which the top's flow did not stream (``[ERROR] LEF Cell 'sq_bank' has no matching GDS/OAS cell``); the top's configuration now takes the bank's final GDS (``BANK_GDS``). The whole sign-off run on the routed top, with the bank views written from the bank's final database and its extraction, took 74 minutes on 10 cores, 70 of them in DRC, and ended:

.. code-block:: text

   SIGNOFF FAIL tobol_sq (not signed off): 22 passed; failed: structure, ir, drc, clocks, electrical, record;
     open: routing, slack; not applicable: frozen, antenna, rebuilt, faults
   setup/func/SS fail -0.18022 ns, u_bank4/rr_drain to u_drain.g_slot[1].u_gate.u_gate/ENA; 1190 of 17100 endpoints miss
   output_setup/func/SS fail -0.19561 ns, u_bank4/scan_out[1] to scan_out[9]
   hold/func/FF fail -0.021359 ns; 276 of 17100 endpoints miss
   drop/VDD fail 18.095 % (at most 1), 127 mV at clkbuf_5_31_0_core_clk_regs (324.432, 196.29)
   rule/V6.S.1-2-3 fail 51759 of 'Min. spacing between V6 : 45nm' at (375.77, 218.43) in tobol_sq
   slew/func/SS fail 528 pins over; worst place15809/A 0.7179 ns (at most 0.32)

LVS, equivalence, gate-level simulation, crossings, power (190.4 mW with the banks' own runs), the testbench, coverage, mutants and the levels check pass. Each failure has a row in ``signoff/pending`` with its cause. The structure check failed only on 36 AHB-Lite inputs that ``sq_regs`` does not read (``haddr[1:0]``, ``hsize``, ``htrans[0]`` and ``hwdata[31:2]``, as the interface specification's section Registers implies); they are now listed under ``[[allow]]`` with that reason, and ``signoff run --only structure`` on the same database passes (7 of 7). Two of them decide the next run:

- IR drop. The worst 1,134 supply nodes below 3% lie on the first row above the north banks (y = 196.29 um) and on the rows of the middle crossing. The rows stop 0.81 um from a bank, inside the 1 um halo of the bank's power grid, where pdngen places no via stack from the rails to the M7 straps, so those rails are fed only from the strips' ends.
- DRC. Every marker is a V6 spacing in the via stacks from the M2 rails up to the M7 straps in the north strip, the connection that the bank grid already makes with a wider cut pitch.

The project's checks on both final databases (``make scan-shift-top``, ``flat-timing``, ``clock-tree-check``, ``check-idle-power``, ``check-channels``, ``check-slvt``, ``check-ir-split``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top and bank final netlists
     - PASS, all 20 chains (38,081 flops)
   * - flat timing, functional mode
     - setup -221.7 ps at SS, -82.2 ps at FF; hold -13.1 ps at SS, -21.4 ps at FF
   * - flat clock tree
     - FAIL: 616.7 ps insertion and 135.3 ps skew at SS, 397.8 and 108.7 ps at FF
   * - idle power
     - PASS, 5.64% (6.06 of 107.5 mW, typical corner, the flow's extraction)
   * - channels, SLVT share
     - PASS, 11.88 um; 0.18% in the bank, 2.31% at the top
   * - IR split
     - FAIL, 18.5% on VDD and 7.9% on VSS against 3%

The flat clock tree misses because the top's registers spread from 481 to 617 ps. The latest is ``u_steer.rd_sel[6]``; its clock path was not read in this run. The macros' clock pins inside the banks lie between 484 and 562 ps.
