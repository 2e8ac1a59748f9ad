bank-2 and top-2: placement of the debugged RTL
==============================================

Both levels were rebuilt from commit 42da023, after the integration fixes that made the testbench pass (the merge's order compare moved to Q5, the immediate free of flushed recent inserts, Icarus-readable loops). The bank ran ``make sq_bank-place``, then ``make sq_bank-abstract`` and ``make tobol_sq-place``, all on 8 threads.

.. code-block:: text

   [INFO FLW-0911] cells 3366.6823800002103 um2, macros 612.864 um2, hold buffers 227.448 um2 for 624 inputs, core 88.290 um square
   [INFO FLW-0941] setup WNS 75.1 ps, TNS 0.0 ps, hold WNS -12.1 ps
   [INFO FLW-0940] L cells 23683 of 23683 (100.0%)
   [INFO FLW-0902] bank 89.370 um, die 435.780 x 217.890 um, west and east strips 21.150 um
   [INFO FLW-0911] banks from x 21.168, y 4.860; channels 11.718 um across, 11.880 um between the rows; north strip 22.410 um

The bank grew from 21,998 to 22,755 cells, mostly from the recent-insert registers, and its core from 87.21 to 88.29 um. Its slack rose from +65 to +75 ps, still limited by the input ports into the set decode. The top was timed afterwards in a separate OpenSTA session on its placed database with the slow libraries, the bank's slow view and placement parasitics: WNS +0.9 ps, TNS 0, 34,996 cells after synthesis and 37,868 placed, of which 23 SLVT. Against top-1 the worst path (drain return from the south-east bank) closed, because the Q6 merge and drain return logic lost the order compare to Q5.

These are estimates: clocks are ideal, the bank view has no clock tree, and the macros have a typical view only. Hold was not repaired, the top's global route was not run again, and neither level has a clock tree yet.
