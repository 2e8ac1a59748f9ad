top-10: the ready selecting last, the drain's ready logic at its port, bank leaves balanced on the global routes
==============================================================================================================

Run top-10 is the first top run on the final form of the drain's skid register (record top-9), from a new synthesis on run bank-8's final views, at 12 threads through the global route. Against run top-8 it carries every change listed in record top-9, with these corrections from top-9's stops:

- The hold margin stays 10 ps. The core and commit inputs are repaired against an arrival 30 ps earlier than sign-off's (flow SDC), because top-8's sign-off miss lay there.
- After the first global route, the tree stage's delay buffers ahead of the bank leaves go and the leaves are balanced again on the global routes (``rebalance_bank_leaves``).
- After global placement, every cell from ``drain_ready`` up to the first flops moves under the drain ports (``flow/tobol_sq/drain_place.tcl``), the skid register's valid aside.

The last change was found on this run's own placement. With the ready selecting last on kept nets, placement still missed by 168.6 ps on the 135 output register flops: the timing-driven placer had put the selecting gate (driver of ``u_drain.head_load``) and the drain's valid flops beside the slot logic, about 220 um from the port. The run was stopped in its placement's repair, the move was applied to its global placement database by the same procedure that the placement hook now calls, and the run went on from the repair. So its scan chains were stitched before the move, while a run from scratch stitches after it. Before committing the move, two trials on that database read:

.. list-table::
   :header-rows: 1

   * - placement, slew repair only (no timing repair), SS, ideal clocks
     - worst from ``drain_ready``
     - worst into the output register
   * - as placed
     - -394.6 ps (no repair at all)
     - -394.6 ps
   * - cone moved, skid valid moved too
     - +149.2 ps
     - -102.7 ps (``skid_valid`` north to the slot logic and back)
   * - cone moved, skid valid left with the slot logic
     - +149.2 ps
     - -36.2 ps (slot decision to ``head_load``, 135 loads)

After the placement's own repair the run met setup at SS with ideal clocks (+1.6 ps, 0 endpoints; run top-8 -57.6 ps on 1,110 endpoints, top-9 -92.4 ps).
