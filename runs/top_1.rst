top-1: first placement of the top
=================================

The top was synthesized with the banks as hard macros and taken through floorplan and placement with ``make tobol_sq-place`` on 8 threads, in about 16 minutes. The bank's views came from its placement of run bank-1, without a clock tree, so every bank arc has an ideal clock, and the figures below are estimates.

.. code-block:: text

   [INFO FLW-0902] bank 88.290 um, die 431.460 x 215.730 um, west and east strips 21.150 um
   [INFO FLW-0911] banks from x 21.168, y 4.860; channels 11.934 um across, 11.880 um between the rows; north strip 22.410 um

Synthesis gave 35,165 cells with 7,009 flops, and placement 37,613 cells. That is well above the plan's estimate of 14,000 for the top, and is recorded as an open item.

The worst setup path, at -13.7 ps (TNS -1,199 ps), runs from ``u_bank7/rr_drain`` to a drain return slot: 116 ps inside the bank's view, then about 950 ps of long-wire buffering and drain return logic from the south-east bank to the west strip. Repair reached +18.6 ps and detailed placement lost about 30 ps of it. This is within the 55 ps allowed for the trial netlist, and the fix is to place the drain return slots nearer the middle of the south row or to register the drain results once in the channel.

A trial global route on an earlier placement with a stand-in bank view overflowed by 121,448. When the bank's view obstructs all of M6, this global router also takes M7 above the bank as blocked (1.87 M of M7 resource without the obstruction, 0.59 to 0.71 M with it), so the south row cannot be reached over the north row on M7 as the plan intends, and its traffic crowds the 12 um channels. A global route on the real placement was not run. Routing the top therefore needs a bank view that leaves M7 free, which is the first work of the routing pass.
