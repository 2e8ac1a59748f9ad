top-3: the top's global route over the banks, and its first clock tree
======================================================================

Global route over the banks
---------------------------

A trial global route of the placed top-2 database (M2 to M7, one congestion iteration, 2 threads) overflowed by 217,151, and 98% of the overflowed cells inside the banks had a vertical capacity of zero. The bank's view obstructs M1 to M6 over its whole area, and M7 was not used over the banks either (10% of M7 in use). The same route was repeated with the view changed:

.. list-table::
   :header-rows: 1

   * - view
     - M6 resource
     - M7 resource
     - total overflow
   * - M1 to M6 obstructed (as written by ``write_abstract_lef -bloat_occupied_layers``)
     - 585,219
     - 517,477
     - 217,151
   * - top supply wires removed, view unchanged
     - 587,831
     - 583,592
     - 190,522
   * - M6 left out of the view
     - 1,050,088
     - 1,556,665
     - 19,994
   * - M6 left out of the view, M6 blockage over each bank in the top
     - 569,578
     - 1,556,665
     - 95,782

So this global router takes the layer above a macro's full obstruction as blocked too, while a routing blockage in the top blocks only its own layer. The bank's LEF now leaves M6 out (``flow/lib/views.tcl``) and the top blocks M6 over each bank before global routing (``flow/tobol_sq/route.tcl``). The remaining overflow of the last row was horizontal (M2, M4 and M6), where the router had to cross the banks, and in the north strip near the middle column, where the results of the western banks and the shared bank inputs pass to the steer and merge logic. The north strip grew from 22.41 to 34.29 um for it (derivation in the plan, section Floorplan), which makes the die 459.54 x 229.77 um.
