Top-12: the tree mended, the skid register's multiplexer still in the south strip
=================================================================================

Run top-12 is top-11 from global placement on 10 threads with two fixes from top-11's tree: the drain's cells in the south strip move north with the ready's cone (121 cells, the skid register's flops), and the late-group pass takes at most seven loads a net within 60 um.

The tree came out as in top-8. Mean arrival at the top's registers was 478 ps after the first balance and 485 ps after the early groups (top-8: 479 and 496 ps), the pass found 13 late groups and moved all of them (top-8: 27 of 28), and hold repair cleared every endpoint with 4,746 buffers (top-8: 6,557, top-11: about 12,800), from -135.1 ps on 4,708 endpoints:

.. code-block:: text

    final |  0 | 4746 | 0 | +0.9% |  10.001 |  0.000 | u_steer.u_data_queue.second_data[49]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 4746 hold buffers.

Setup was +0.8 ps after placement and +4.6 ps after the tree, both at SS.

The first global route still kept 5,818 overflows (M6 4,130), again horizontal and in the channel between the rows at x = 275 to 450 um, and 1.43 M um of wire on 54,144 nets (top-8: 1.15 M um on 49,240). The channel held about 2,300 repair buffers between x = 275 and 450 um, against about 400 in top-8, and tracing their chains gave the cause:

.. code-block:: text

   341 u_drain.skid_store[*] -> (logic)/A
   239 (logic) -> u_drain.skid_store[*]/D
   165 u_drain.drain_data[*] -> (logic)/A
   139 u_drain.drain_addr[*] -> (logic)/A

The move had taken only cells named in the drain's hierarchy, while the skid register's input and output multiplexers (242 NAND2, 242 INV and 121 OA21 cells), named by synthesis alone, stayed in the south strip with 67 of global placement's buffers. Every skid register bit then ran down across both bank rows and back. The move now takes every cell of the south strip but those on a port's own net (673 cells), and leaves the drain's port buffer at its port.

The run was stopped in its global route's extra iterations and not routed.
