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

Two changes follow from this. The flow delays early gated branches again on the global routes (``route_clock.tcl``), which a trial on top-8's database judges below. The lasting fix is in the RTL: a second output register (a skid buffer) so that no slot decision waits for ``drain_ready``, which needs the testbench and the mutant check again.
