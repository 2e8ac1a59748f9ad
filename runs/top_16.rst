Top-16: the drain's bank return select moved north
==================================================

Run top-16 is top-15 with the placement hook of commit 3c1cef7, which also moves every cell that is not a port's from between the bank rows and the side strips beside them into the north strip, at the middle of its nets' other pins (buffers only when those pins lie in the north strip on average). It starts from top-15's global placement input (``3_2_place_iop.odb``) in a flow variant of its own and ran placement and the tree on 6 threads and the global route stage on 8, on the same bank views as top-15.

.. code-block:: text

   [INFO FLW-0977] 469 of 471 cells from drain_ready up to the first flops moved to the north strip above the drain ports
   [INFO FLW-0978] 781 more cells moved from the south strip to the north strip
   [INFO FLW-0979] 150 cells beside the bank rows moved to their nets in the north strip

The ``AO32`` of top-15's worst path now stands at (475.8, 201.2) um, at the foot of the north strip above the east end of the bank array, where the centroid of its nets lies. A buffer of the same path (``place14665``) stayed in the east strip at (507, 97) um, because its nets lie below the north strip on average.

.. list-table::
   :header-rows: 1

   * - run
     - setup after placement
     - setup after the tree
     - hold buffers at the tree
     - overflow, first and flow's global route
     - setup after the global route's setup repair
   * - top-15
     - +4.2 ps
     - -4.9 ps
     - 6,628
     - 7, 14
     - -92.0 ps (113 endpoints)
   * - top-16
     - +1.8 ps
     - +0.1 ps
     - 4,010
     - 0, 0
     - +2.7 ps (1 endpoint inside the 10 ps margin)

On the global routes the late-group pass found 38 late groups and moved 12, and after the passes the bank pins read 251 to 294 ps (top-15: 251 to 266 ps). Hold repair on the global routes started at -50.5 ps on 3,347 endpoints, mostly scan inputs, stayed at -33.7 ps on ``u_overflow.g_search[1].u_search.query_addr[20]`` for about 2,000 iterations, and ended at its 10 ps margin with 4,606 buffers. The flow's own report, whose hold check takes the inputs 30 ps early, then read:

.. code-block:: text

   [INFO FLW-0975] after global routing and repair: setup 1.5 ps (TNS 0.0), hold -6.7 ps, 43 slew and 0 capacitance violations

This is the first global route of the top with setup met after its repair and no overflow since the skid register went in (top-13: +0.9 ps and -24.4 ps). The stage took 80 minutes on 8 threads, 66 of them in the repair. The detailed route, the GDS and sign-off were not run this session.

Moved cells in rows of their own (placement only)
-------------------------------------------------

Top-15's detailed route put all its 1,161 markers where the hook sets the drain's 1,250 moved cells on one line above the drain ports (record top-15). A placement of top-16's flow with those cells spread evenly over the ports' span, in order of x, and over rows of their own at 30% of the area (35 rows, 9.45 um) lowered the densest 10 um by 2.16 um bins at the foot of the north strip from 82 to 91% to at most 80%, most of them now at 37 to 71%, and read +0.2 ps of setup after placement (+1.8 ps before). It was judged at placement only: its tree, global and detailed routes were not run this session.
