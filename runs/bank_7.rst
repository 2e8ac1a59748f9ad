bank-7: the flow's wires calibrated to sign-off's extraction
===========================================================

Run bank-6's routed base missed setup at sign-off by 75.6 ps, on a path that the flow's own global-route estimate put at +11.6 ps. We compared the two on that database: sign-off's slow-corner extraction against the flow's estimate on the global routes, for one net in five (5,093 nets).

.. code-block:: text

   nets over 5 fF       662, capacitance in sign-off's extraction 1.125 times the flow's estimate
   all sampled nets     5,093, 1.075 times in sum, median net 0.79 times
   worst path           +11.6 ps on the global routes, -75.6 ps in sign-off (each stage 5 to 15% slower)

Short nets read lower in the extraction and long ones higher, and the long ones set the timing. The release now scales the platform's wire capacitances by 1.12 (``WIRE_CAPACITANCE_SCALE``, plan section Wire model), and the bank repairs to 20 ps of setup margin at placement and global route and 10% of slew margin. Run bank-7 takes bank-6's synthesis and floorplan and repeats the flow from placement on 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-6
     - bank-7
   * - setup after placement (flow, SS)
     - +103.1 ps
     - +80.7 ps
   * - setup after global route and repair (flow, SS)
     - not recorded
     - +24.3 ps
   * - hold buffers
     - 1,278 after the tree
     - 1,306 after the tree, 630 more at global route (1,936, 141 um2)
   * - detailed routing
     - 0 violations, 72 minutes
     - 0 violations, 76 minutes
   * - sign-off setup at SS / hold at FF
     - -75.6 / +4.6 ps
     - +26.5 / +8.0 ps
   * - slew pins over 320 ps at SS
     - 222
     - 2 (``entry_fidx[276]/SI`` 328.7 ps, ``entry_ptag[278]/SI`` 324.6 ps)
   * - static IR drop, VDD / VSS
     - 0.31% / 0.33%
     - 0.35% / 0.35%
   * - utilization (``make check-utilization``)
     - 53.29%
     - 54.30%

Sign-off's whole run (``-D variant=base --record``, 4 cores) passed every timing check; the pending row on the bank's slack now fails as unused. Electrical failed on the two slew pins and on ``scan_out[0]``, which the stitch hung on a register's functional net with no port buffer (``port_buffers``). That was true of bank-6's database as well.

The repair that met timing cost area: the bank ended 0.30 points over the specification's 54%. Its 1,936 hold buffers, almost all at the register files' inputs, are BUFx2 cells, because the platform's ``*xp*`` pattern also bars the delay cells HB1xp67 to HB4xp67. Run bank-8 frees those cells for the hold repair from the tree on, adds the port buffers after the stitch as the top does, and raises the slew margin to 15%.
