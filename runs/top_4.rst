top-4 and top-5: the taller north strip, and the channels between the bank columns
==================================================================================

Run top-4: north strip of 76 um
-------------------------------

Run top-3 overflowed where the horizontal buses cross the middle of the die. Counted on its placement, 2,323 nets span the column cut at x = 230 um, against about 2,040 horizontal tracks in its strips and channel (derivation in the plan, section Floorplan). Run top-4 starts from synthesis with the north strip grown from 34.29 to 76.41 um (die 543.78 x 271.89 um), the bank views written from the bank's first ECO round with sign-off's extraction (about 252 ps of clock insertion at SS), the banks on their own clock trunk, and the global router's derating cut from 25% to 15% on M4 to M7 (``flow/tobol_sq/fastroute.tcl``), where the top has no cell pins. Figures are from the flow at the slow corner with placement parasitics, the register files' typical view making them estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - top-3
     - top-4
   * - placer's routing overflow (last routability iteration)
     - 6.9% of tiles
     - 2.9% of tiles
   * - wire length after detailed placement (HPWL)
     - 1.04 m
     - 0.93 m
   * - mean clock arrival, top registers and banks
     - about 840 ps (stock tree)
     - 594 and 586 ps
   * - hold buffers after the tree
     - 9,939
     - 7,140
   * - setup after the tree and repair
     - -436 ps
     - -144 ps (the drain slots' clock gate enables)
   * - global route overflow
     - 83,933 (3 iterations)
     - 36,177 (10 iterations)

The overflow fell by more than half but stayed, now mostly on M6 (25,981) and M4 (6,577), at 15% of the horizontal layers' capacity in use over the whole die. The congestion report puts it round the channels between the bank columns: 11,782 of the reported overflow lies in cells of zero capacity inside the banks next to the middle channel (x = 225 to 300 um, both rows), where the router pushed horizontal wires across a bank, and most of the rest inside the middle channel itself. The placement shows why: the placer had put 5,693 cells in the three channels between the bank columns (3,322 in the middle one) and 4,833 in the channel between the rows. A cell in a channel between two banks can leave it horizontally only across a bank, which the top cannot do below M7.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2281145        307013           13.46%             6 /  0 / 1414
   M3             2732289        456068           16.69%             1 /  4 / 798
   M4             2522281        403948           16.02%             6 /  1 / 6577
   M5             2281545        340619           14.93%             1 /  4 / 620
   M6             1736911        259855           14.96%             6 /  1 / 25981
   M7             2772879        397716           14.34%             1 /  4 / 787
   Total         14327050       2165219           15.11%            21 / 14 / 36177

The detailed router was started on this route all the same, on 8 threads, and was stopped at 80% of its first iteration after 38 minutes, with 161,279 violations and 22.5 GB in use:

.. code-block:: text

   Completing 50% with 111177 violations.
       elapsed time = 00:22:11, memory = 19735.59 (MB).
   Completing 80% with 161279 violations.
       elapsed time = 00:38:23, memory = 22521.51 (MB).

At that rate its eight iterations would not have ended within the session, and the overflow that it inherited sits where the next run changes the placement, so run top-4 has no routed database.

Run top-5: no cells in the channels between the bank columns
------------------------------------------------------------

Run top-5 repeats top-4 from the floorplan with placement blockages over the six channel segments between the bank columns (``flow/tobol_sq/channels.tcl``, CHANNEL_KEEPOUT = 1), leaving a 40 um window in the middle channel for the banks' clock trunk root, and the channel between the rows open for the south row's pins and the trunk's lower branch.

Two legalizations stopped on the blockages before the run got through. After placement, 21 repeaters that the resizer had put over the channels or the banks lay beyond the legalizer's default reach of 27 um (DPL-0036), and the tap cells at the row ends inside the channels failed its row check under the first, wider blockages (DPL-0033, 3,678 cells). The blockages now leave the row ends' tap cells out, and the legalizer may move a cell up to 200 um (DETAIL_PLACEMENT_ARGS after placement, and LEGALIZER_REACH_UM through a wrapper for the tree step's own calls, since the flow clears DETAIL_PLACEMENT_ARGS after placement; 52 clock buffers had failed there).

.. list-table::
   :header-rows: 1

   * - figure
     - top-4
     - top-5
   * - placer's routing overflow (last routability iteration)
     - 2.9% of tiles
     - 2.4% of tiles
   * - mean clock arrival, top registers and banks
     - 594 and 586 ps
     - 592 and 586 ps
   * - hold buffers after the tree
     - 7,140
     - 9,768
   * - setup after the tree and repair
     - -144 ps
     - -256 ps (the drain slots' clock gate enables)
   * - global route overflow (M2 / M4 / M6)
     - 36,177 (1,414 / 6,577 / 25,981)
     - 19,327 (2,225 / 2,464 / 14,389)

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2280946        300289           13.17%             4 /  0 / 2225
   M4             2522281        400811           15.89%             5 /  0 / 2464
   M6             1736911        253342           14.59%             5 /  0 / 14389
   Total         14326851       2102608           14.68%            19 /  4 / 19327

The overflow fell by half again. What is left lies in the channel between the rows and in the window left open for the trunk's root: the placer filled both with cells (the drain slots' registers and long-wire repeaters among them), and their nets run along the 11.88 um channel for up to 170 um (``net13409`` from x = 208 to 374 um at y = 102 um), so the router pushed horizontal wires through the banks on either side (9,988 of the 11,791 reported overflow lies in cells of zero capacity inside the banks, at x = 250 to 375 um). Keeping cells out of the channel between the rows as well needs the bank trunk's lower branch, whose repeaters stand in that channel, to be moved first.

The detailed router started on this route on 8 threads. Its first iteration ended after 59 minutes with 98,469 violations (24.9 GB at its peak), against 161,279 at 80% of top-4's first iteration, and it was still in its second iteration when this record was written, so run top-5 has no routed database in this record either:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 98469.
   [INFO DRT-0267] cpu time = 07:19:22, elapsed time = 00:59:19, memory = 23185.13 (MB), peak = 24941.67 (MB)

.. image:: tobol_sq_cts.png

The picture of run top-5 after its tree (banks in red, standard cells in blue, from ``scripts/layout_png.py``) shows the top's logic gathered in the middle of the north strip and along the channel between the rows, the west and east strips nearly empty, and the cells in the trunk root's window.

Scan shift after the tree
-------------------------

The top's netlist after its tree in run top-5 (written from ``4_cts.odb``), with the bank's netlist after its ECO round, shifts every chain in Icarus (``make scan-shift-top SCAN_TOP_NETLIST=...``, about 40 minutes on 4 jobs): the sixteen bank chains of 1,942 flops, the three top chains of 2,318 on ``core_clk`` and the one of 55 on ``hclk``, 38,081 scan flops in all.

.. code-block:: text

   chain scan_in[15] -> scan_out[15]: PASS, 440 bits after 1942 cycles
   chain scan_in[16] -> scan_out[16]: PASS, 64 bits after 2318 cycles
   chain scan_in[19] -> scan_out[19]: PASS, 2327 bits after 55 cycles
   scan_shift: PASS

This is not the final netlist, which the top does not have yet, so the pending row for the top's scan shift stays.
