Top-11: the drain's ready logic beside the slot logic, and a tree broken by the skid register left in the south strip
=====================================================================================================================

Run top-11 keeps top-10's RTL, synthesis and floorplan and moves every cell from ``drain_ready`` up to the first flops (the output register and its select logic) to the foot of the north strip above the drain ports, beside the slot logic, instead of into the 4.3 um south strip (``flow/tobol_sq/drain_place.tcl``). ``drain_ready`` then crosses the bank rows once on its way in and the 124 output nets once on their way out, both on M7 over the banks, as in run top-8, whose output register stood in the north strip and which routed without overflow. The move was tried first on top-10's global placement database on 4 threads, then run from global placement with the move in the placement hook on 8 threads.

Placement
---------

Both met setup after the placement's repair at SS with ideal clocks, the run from global placement by +0.7 ps and the trial by +0.3 ps (top-10 +1.6 ps with the cone in the south strip). A first trial without the placement's timing repair read -143.9 ps from ``drain_ready`` to the output register, through three BUFx12f across the bank rows (160 ps) and the select's buffers to 135 loads; the repair took that to zero.

Tree stage
----------

The tree broke. Hold repair started at -192.8 ps on 4,918 endpoints, could not clear ``u_drain.queue_handle[129]/SI`` (-146.8 ps) and added about 12,800 buffers (top-8: 6,557). The clock path of that flop read:

.. code-block:: text

       31   70.5  124.8  635.2 ^ clkbuf_4_3_0_core_clk_regs_split_62/Y (BUFx24_ASAP7_75t_L)
        9    6.8  371.0 1006.2 ^ clkbuf_leaf_36_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

The late-group pass had hung 29 leaves on one early net over 110 um. Its bound of 13 loads a net was taken when the candidate nets were listed and never counted the moves. With a running count and the bound kept, two more tree stages (without their repair) still put a quarter of the top's registers after 658 ps and 5% after 781 ps (top-8: 5% after 622 ps), and one that sized the clock buffers again after the pass made it worse (registers up to 1,129 ps), so that sizing was dropped. The leaves that were still late had moved 110 um to a new driver and took 190 ps each, where the pass's estimate of 0.25 ps/um had promised 28.

The late leaves themselves came from the placement. Global placement had put the skid register (135 flops) and its input multiplexers in the south strip, next to where the output register then stood, and the move took only the output register north. The tree then reached down to the south strip for the skid register's leaves (``clkbuf_leaf_348`` to ``355`` at y = 1 um, 186 ps each behind a repeater in the channel between the rows), and balancing against them delayed the rest: the top's mean arrival rose from 479 ps (top-8) to 508 ps, and 99 to 117 late groups were left for the pass (top-8: 28).

The fix takes every other cell of the drain out of the south strip with the cone (121 cells), counts the pass's moves against a bound of seven loads a net, and keeps its reach to 60 um at the tree stage and on the first global route (CLOCK_LATE_REACH_UM, was 150 um). A trial of the new move on the second run's placed database (the move after the placement's repair) gave a tree like top-8's: mean arrival 480 ps, 14 late groups.

Global routing
--------------

On the broken tree the first global route kept 2,875 overflows (M6 2,119), in the channel between the rows where it meets the second and third column channels (x = 275 to 400 um, y = 75 to 125 um). The nets there are the shared inputs of the south row (``ins_addr``, ``dw_data``, ``ld0_addr`` and the like), each driven from a repair buffer in the channel along the row's pins, as in top-8. Top-8 routed the same nets without overflow, with 1.15 M um of wire on 49,240 nets; here the hold buffers brought 58,858 nets and 1.42 M um.

What was not done
-----------------

Neither run went past its first global route; both were stopped there.
