Top-13: the south strip emptied of logic, global route without overflow
=======================================================================

Run top-13 is top-12 with every cell of the south strip but those on a port's net moved north after global placement (673 cells: the skid register's multiplexers and global placement's buffers on their nets), and the drain's input buffer left at ``drain_ready``. Its global placement is top-12's, on which the new move was applied by the same procedure that the placement hook now calls, so chains, port buffers and the rest of the hook are top-12's. Placement to global routing ran on 12 threads.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - run
     - buffers of the placement's slew repair
     - setup after placement
     - hold buffers at the tree
     - setup after the tree
     - first global route
   * - top-8
     - 755
     - -57.6 ps
     - 6,557
     - -254.6 ps (the drain slots' gates, top-8's RTL)
     - 0 overflows, 1.15 M um
   * - top-12
     - 3,911
     - +0.8 ps
     - 4,746
     - +4.6 ps
     - 5,818 overflows, 1.43 M um
   * - top-13
     - 1,200
     - +3.3 ps
     - 8,314
     - -28.4 ps (60 endpoints, ``u_drain.drain_data``, with the flow's 10 ps margin)
     - 12 overflows, 1.22 M um

The tree was top-12's (mean arrival 479 ps, then 486 ps; 13 late groups, all moved). The flow's own global route then had no overflow.

Global routing's clock passes
-----------------------------

On the global routes the late-group pass moved 36 of 69 groups, and the clock buffers were then sized again, with nets split where the largest buffer was not enough (137 sizes raised, 148 nets split). Hold repair after the global route then started at -289.2 ps (TNS -85.1 ns) on a scan input of the overflow buffer's gated registers (``u_overflow.g_entry[7].stored_addr[27]``), where top-8, which had neither the sizing nor the splits there, started at -46.5 ps. A split hangs a copy of the buffer at its far loads, driven from the same input net, so it delays every load of that net after the tree had been balanced. The run was stopped in that repair, the splits were taken out of the sizing on the global routes, and the global route stage was run again from the tree's database.

With the sizing alone on the global routes (137 sizes raised, no splits), the flow's global route again had no overflow, setup repair ended at +0.3 ps (10 endpoints inside the 10 ps margin), and hold repair started at -77.3 ps (TNS -7.8 ns, ``u_bank3/ins_valid``), against -289.2 ps before.

The repair on the global routes ended with setup at +0.9 ps (TNS 0) and hold at -24.4 ps, the worst of the flow's slow and fast corners with its inputs 30 ps early, 33 slew violations and no overflow, as the flow's own report puts it:

.. code-block:: text

   [INFO FLW-0975] after global routing and repair: setup 0.9 ps (TNS 0.0), hold -24.4 ps, 33 slew and 0 capacitance violations

The hold left is at ``u_bank3/ins_valid``, a bank request valid, which inside the bank also feeds the root clock gate's enable. The repair stayed at -60.8 ps there for most of its 2,180 iterations; why it stopped at -24.4 ps was not read. The global route stage took 73 minutes on 12 threads, 46 of them in the hold repair. Detailed routing started on 14 threads. Its first iteration took 36 minutes and left 31,088 violations (top-8: 25,464), and its second 31 minutes and 9,538. It was still running at this revision, so the routed database, its GDS and the whole sign-off run are not here.

Placement after the tree (standard cells blue, banks red): the south strip holds only the drain's port buffers, and the drain's registers stand at the foot of the north strip above the drain ports.

.. image:: tobol_sq_top13_cts.png
