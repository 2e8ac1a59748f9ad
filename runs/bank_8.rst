bank-8: delay cells for hold, port buffers, and the slew step on the base
=========================================================================

Run bank-7 met every timing check at sign-off but ended at 54.30% utilization, with ``scan_out[0]`` on a register's functional net and two scan links at 325 and 329 ps of slew. Run bank-8 takes bank-7's synthesis and floorplan and repeats the flow from placement on 6 threads with three changes:

- From the tree on, hold repair may use the delay cells HB1xp67 to HB4xp67, which the platform's ``*xp*`` pattern bars with the other small cells. A first try that freed them at placement too was stopped there, because ``buffer_ports`` then took HB3xp67 for all 557 port buffers.
- The placement hook buffers the chain ports after the stitch, as the top's does (``flow/lib/port_buffers.tcl``).
- 15% of slew margin instead of 10%.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-7
     - bank-8
   * - hold buffers after the tree / after global route
     - 1,306 / 630 more (1,936 BUFx2, 141 um2)
     - 553 / 342 more (1,047 cells, 107 um2)
   * - setup after global route and repair (flow, SS)
     - +24.3 ps
     - +33.4 ps
   * - detailed routing
     - 0 violations
     - 0 violations
   * - utilization (``make check-utilization``)
     - 54.30%
     - 53.80%
   * - sign-off setup at SS / hold at FF
     - +26.5 / +8.0 ps
     - +42.5 / +1.7 ps (slew step's database)
   * - slew pins over 320 ps on the base
     - 2
     - 14, all on one net

The 14 slew pins are the loads of ``net3435``, which ``place3436`` (BUFx6f) drives to 29 loads. They read up to 349 ps at every corner, fast included, so the wire and not the driver sets the slew: the router took the net round the register files, longer than the global route that the repair saw. The slew step of ``mk/eco.mk``, which used to follow the repair round, now runs on the routed base with sign-off's extraction of it. It split that net with one BUFx6f for its far loads, and its own timing after the reroute read no slew violation, slow setup +42.5 ps and fast hold +1.7 ps.

The first whole sign-off run on that database was stopped after its structure and equivalence checks failed: the new port buffer hook had also buffered the constant outputs ``ia_way[2]`` and ``rr_way[2]``. Their tie cells' nets carry the ports' names, the hook had moved each port to a new net, and write_verilog then joined the tie net to the buffer's output, a loop with two drivers. The hook now leaves every port on its own net, moves the cells to the new one, and skips outputs that a tie cell drives. For this database the slew step gives such a port its tie cell back (``eco_restore_constants``), and was run again from the base.

Whole sign-off run
------------------

``signoff run signoff/sq_bank.toml --record`` on the slew step's database (variant ``eco2``, 5 cores, 22 minutes):

.. code-block:: text

   SIGNOFF PASS sq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +42.5 ps at SS (+163.2 ps at TT), hold +1.7 ps at FF and +29.6 ps at SS, and the static drop 0.33% on VDD and 0.32% on VSS against the bank's 1.0%. Power on the workload is 20.5 mW. The hold margin at FF is under the 4 to 6 ps by which flat timing read a bank's hold worse than the bank alone in run top-6, so flat timing across both levels decides whether it holds (record top-8).

