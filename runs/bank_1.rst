bank-1: first placement of the bank
===================================

The bank was synthesized from the first complete bank RTL (WAYS = 4) and taken through floorplan and placement with ``make sq_bank-place`` on 8 threads, in 9.5 minutes. Synthesis gave 21,998 cells with 3,835 flops, all LVT, and the scan swap turned every flop into an SDFH. The core was sized from the synthesized area to 87.21 um square (see the plan, Floorplan).

.. code-block:: text

   [INFO FLW-0911] cells 3256.2388800001863 um2, macros 612.864 um2, hold buffers 227.448 um2 for 624 inputs, core 87.210 um square
   [INFO FLW-0941] setup WNS 66.7 ps, TNS 0.0 ps, hold WNS -11.7 ps
   [INFO FLW-0940] L cells 22840 of 22854 (99.9%)
   [INFO FLW-0940] SL cells 0 of 22854 (0.0%)

The worst setup paths start at the bank's input ports: ``rd_sel[0]`` into the one-hot set select of the input register, eight cells after the 680 ps input budget, at +65 ps. The worst register-to-register path (flush age into a filter counter, 15 cells) has +131 ps, and the macro read into ``rr_data`` +221 ps. No RTL change was needed for timing.

What was not checked: the clock tree, routing and hold repair. The bank's root clock gate takes its enable straight from the input ports, at +157 ps with ideal clocks, and the clock tree will take the bank's insertion delay from that path, so it is the first path to watch after clock tree synthesis. The picture (``sq_bank_place.png``) shows the macros in two stacks of three on the west and east edges from the south edge up, and the cells drawn towards the north edge, where the pins are.
