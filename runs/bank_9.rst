Bank-9: the port buffer first on every input, signed off again
===============================================================

Run bank-9 is the bank of ``make signoff`` from a clean checkout of commit 49c4de1, up to its routed base and sign-off's extraction of it. Its slew step and whole sign-off run then ran by their make targets (``signoff-base-views``, ``signoff-bank``) in another build folder with that base, because the top's branch of the same ``make signoff`` was stopped at its tree (record top-14). Every stage ran on 6 threads.

Cause and fix
-------------

In flat timing across both levels (record top-10), the top's write data reached a bank through 80.5 fF and 1.1 ns of slew at the bank's first cell, and that cell was an ``HB4xp67`` delay cell, not the bank's input buffer. At the bank's tree, hold repair inserts its delay cells on the net of the violating path's driver, and for an input that driver is the pin itself. After the tree of this flow's placement, 281 of the 379 inputs had a delay cell as their first cell, up to 10 um inside the bank:

.. code-block:: text

   hold-first 281 buffer-first 98 other 1 far(>10um) 11
   {fl_age[2]} hold4500 HB4xp67_ASAP7_75t_L 10.3 1
   {dw_data[59]} hold4592 HB4xp67_ASAP7_75t_L 10.0 1

The clock stage now fixes the net from each input pin to its port buffer before its repair (``flow/sq_bank/clock.tcl``), and the flag stays in the database for the global route's repair. With it, every one of the 379 inputs meets its port buffer first:

.. code-block:: text

   [INFO FLW-0965] 379 input pin nets fixed ahead of repair
   [INFO RSZ-0032] Inserted 582 hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - inputs with a delay cell first
     - hold buffers at the tree
     - hold after the tree
     - utilization
     - setup at SS
     - hold at FF
   * - bank-8
     - not counted
     - not counted
     - not counted
     - 53.80%
     - +42.5 ps
     - +1.7 ps
   * - bank-9
     - 0 of 379 (281 without the fix, same placement)
     - 582 (543 without the fix)
     - +10.0 ps (flow's estimate)
     - 53.92%
     - +35.4 ps
     - +1.9 ps

Results
-------

The detailed route took 24 minutes on 6 threads (bank-8: 76). Sign-off's check of the routed base (``--only electrical,slack``) passed with setup +35.4 ps and hold +1.9 ps. No net of that extraction was over the slew step's 315 ps, so the slew step split nothing and the final database is a copy of the base. The whole sign-off run with ``--record`` ended:

.. code-block:: text

   SIGNOFF PASS sq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-utilization`` on the final database gave 53.92% (3,719.6 um2 of cells and 612.9 um2 of macros in a core of 8,035.3 um2). Power on the workload is 20.6 mW.

Not checked here: flat timing across both levels, which needs a routed top on these views (the top's run on them, top-15, had not been routed at this revision).
