top-8: late clock groups on the global routes, twice the M7 straps, calibrated wires
===================================================================================

Run top-7 ended its whole sign-off run with SIGNOFF FAIL, and its record names a cause for each class. Run top-8 takes top-7's synthesis (the RTL has not changed) and repeats the flow from the floorplan with these changes:

.. list-table::
   :header-rows: 1

   * - class in top-7
     - cause read
     - change in top-8
   * - setup -159.6 ps, hold -60.1 ps at FF
     - the overflow search's gated registers at 584 ps against 445 ps for the free tree; the tree's passes ran on the placement's estimate, which read 514 ps for them (586 ps on the global routes)
     - late gated branches, leaves and leaves below a gate move to earlier tree nets after the tree and again on a first global route; the flow's own repair after global routing is on
   * - 676 slew pins (scan enable tree, 534 ps)
     - the flow repaired slew only on the placement's estimate
     - slew repair after global routing with a 10% margin
   * - IR 2.42% on VDD, 2.57% on VSS
     - each worst point lay halfway between two via stacks of its rail (5.4 um), under a cluster of repair buffers, while the mean drop was 0.13%
     - M7 straps 5.4 um apart for each rail instead of 10.8 um
   * - structure, macros
     - input port buffers left apart from their port by write_verilog; a bank LEF whose obstruction extent depends on the stage
     - fixed in the flow in the previous pass (port loads move to the buffer, every obstruction covers the die)
   * - all
     - the flow's wire estimate ran 12.5% under sign-off's extraction on long nets (record bank-7)
     - wire capacitance times 1.12 in the release

The bank's views for the whole flow are the final views of run bank-6's routed base with sign-off's extraction, so that the top is balanced and repaired against the bank's routed clock latency.

Global routing
--------------

The first global route, ahead of the flow's own, found 41 of 51 late groups and moved them. The drain slot gates were not late. The flow's own global route then had no overflow (13.2% usage, M7 at 7.9% with twice the straps), and its repair gave these figures on the global routes:

.. code-block:: text

   [INFO FLW-0975] after global routing: setup -209.6 ps (TNS -114608.1), hold -46.5 ps, 128 slew and 0 capacitance violations
   [INFO FLW-0975] after global routing and repair: setup -201.7 ps (TNS -101647.5), hold 7.6 ps, 8 slew and 0 capacitance violations

Slew and hold were repaired there (676 slew pins in top-7's sign-off, 8 at this stage). Setup was not. Sign-off's own constraints on the same global routes put the worst paths at the drain slots:

.. code-block:: text

   u_drain.g_slot[7].u_gate.u_gate/ENA          -210.72
   u_drain.g_slot[3].u_gate.u_gate/ENA          -200.69
   u_drain.g_slot[3].stored[101]$_DFF_P_/D      -184.07

   drain_ready input delay 500 ps after g_merge[1].u_merge.record_tag[9]/CLK (556.5 ps): 1,056.5 ps
   wire from the south edge to the drain in the north strip (place18840)                  124.3 ps
   slot decision to the gate's enable, 12 cells                                           341.8 ps
   gate clock 361 ps, enable due at 1,388.9 ps; arrives at 1,599.6 ps

``drain_ready`` comes from the south edge, and the drain sits in the north strip beside the banks' and the overflow's results, about 240 um away. Its ready decides in the same cycle whether the output register is free, which slot moves to it and so every slot's clock gate. The slot gates stand early above their registers, and the register that the port budgets refer to is later than in top-7 (556.5 ps against about 445 ps), most likely because the top's tree is now balanced to the routed bank's latency. In top-7's sign-off this class was not among the five worst endpoints, so it lay above -95.2 ps.

Two changes follow from this. The flow now delays early gated branches again on the global routes (``route_clock.tcl``). A trial of that on top-8's database after its tree (top-8c, stopped after the setup repair) read the worst gate enable at -188.5 ps after the repair, against -201.3 ps in top-8, so it helps little. The lasting fix is in the RTL: a second output register (a skid buffer), so that no slot decision waits for ``drain_ready``. That needs the testbench and the mutant check again and has not been made.

Detailed routing
----------------

Detailed routing ran 8 iterations on 10 threads in 129 minutes (top-7: 134 minutes on 8) and ended with 80 violations, every one an M3 short or spacing between a signal net and a VDD or VSS via stack in the north strip (y = 200 to 270 um). With the M7 straps twice as dense there are twice as many stacks, and the first pass met 36,359 markers against top-7's 26,163:

.. code-block:: text

   iteration      0      1      2     3     4    5    6    7    8
   violations 36359   9196   8159   649   165   92   82   80   80

The stacks from the M2 rails to M7 land a 7-cut array on M3 to M6 at every rail crossing, about 0.56 um wide, across the vertical M3 tracks. Narrower stacks (fewer cuts) or keeping pins out from under the straps are the candidates for the next run.

The top was finished with run bank-8's final GDS (the slew step's database), and the whole sign-off run used the views of that database with sign-off's extraction of it.

Sign-off
--------

The whole run (``signoff run signoff/tobol_sq.toml --record``, 11 cores, 89 minutes, most of it in DRC) judged the routed base with bank-8's views and GDS. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL tobol_sq (not signed off): 20 passed; failed: macros, ir, drc, levels; open: routing, lvs, slack, clocks, electrical

IR and DRC failed only on their pending rows, which the run found unused: both checks now pass. The level check failed because older bank runs (bank-7's, and the check of bank-8's base) stood beside the final one under ``build/signoff``; with those folders moved away, ``signoff run --only levels`` passes on the same files. ``make signoff`` now writes runs on intermediate databases under ``build/signoff_steps``.

.. list-table::
   :header-rows: 1

   * - class
     - top-7
     - top-8
   * - setup at SS
     - -159.6 ps (overflow search, 57 endpoints)
     - -130.9 ps (``drain_ready`` to the drain slots, 988 endpoints)
   * - hold at FF
     - -60.1 ps (991 endpoints)
     - -25.0 ps (370 endpoints)
   * - slew pins over 320 ps at SS
     - 676
     - 90
   * - clock pins over 60 ps at TT
     - 9, worst 67.6 ps
     - 24, worst 144.2 ps
   * - port register skew at SS
     - passes
     - 73.5 ps against 55.6 ps
   * - static IR drop, VDD / VSS
     - 2.42% / 2.57%
     - 1.07% / 1.04% (passes)
   * - router markers / LVS shorts
     - 49 / 7
     - 80 / 6
   * - structure
     - fails (input port buffers)
     - passes
   * - macros
     - fails (bank LEF)
     - fails (bank LEF in the reused synthesis database)

The twice as dense straps brought the worst drop from 2.42% to 1.07%, well inside the top's 2.0%, as the voltage map of top-7 predicted. The late-group pass removed the overflow search's class and most of the hold misses, and the repair after global routing most of the slew pins. The clock slew at TT and the port skew got worse, because the leaves and gates that the pass moved now load earlier tree nets that nothing upsized again, and ``u_drain.error_handle[5]`` among the port registers ended 73 ps after their mean.

Own checks on runs top-8 and bank-8: IR split, utilization (53.80%), channels (11.88 um), SLVT (0.13% and 3.04%), idle power (6.39% of full load), scan shift through all 20 chains and the withdrawn macro pass. Flat timing fails (setup -272.3 ps at SS, from ``scan_in[10]`` into a bank's scan input in the functional mode through the top's 68 fF wire and the bank's HB4xp67 hold cell, then the drain class; -64.1 ps and hold -19.4 ps at FF), and so does the flat clock tree (registers from 499.4 to 635.4 ps, 136.0 ps of skew at SS).

What comes next, by cause: the drain's skid register (RTL, with the testbench and mutants), a clock pass that upsizes the nets that the late-group pass loaded, narrower via stacks from the rails to M7, a slew step for the top's routed database, the functional mode's setup check on scan inputs (the same reason as for scan outputs), and a new top synthesis so that the layout carries the final bank LEF.
