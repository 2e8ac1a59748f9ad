Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. The first run, on the testbench as first written, caught 21 of 30 and 13 of 20. Directed cases were then added in every bank (flush at distances 511 to 513 for inserts in flight, the immediate free of flushed recent inserts, commits beside flushes, commit rank across ways, the drain's 4-cycle wait under loads, overflow and bank drains mixed, a core reset with committed stores), and the check caught 26 of 30 and 14 of 20, against bars of 85% and 70%. The control score sits exactly on its bar.

These mutants still survive. Each is a weakness of the testbench, kept here until a test catches it.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - note
   * - ``sq_bank_entries.sv:158`` (bank 2)
     - a bit of the recent set compare stuck at 0
     - the directed recent-way case passes with it in
   * - ``sq_bank_entries.sv:158``, ``:162`` (banks 2 and 5)
     - recent set or way compare stuck at 1, recent valid stuck at 0
     - as above
   * - ``sq_drain.sv:309``
     - a constant of the overflow bypass inverted
     - overflow and bank drains mixed with random ``drain_ready`` do not show it
   * - ``sq_bank_entries.sv:145`` (bank 6)
     - set compare of the commit match inverted
     - the commit-and-flush cases do not show it
   * - ``sq_bank_filter.sv:70`` (bank 7)
     - a bit of a filter counter
     - a counter that reads high only costs power
   * - ``sq_bank_entries.sv:171``, ``:210`` (bank 0)
     - kill age inverted, insert load stuck at 0
     - partial flushes in bank 0 do not show them
   * - ``sq_bank_entries.sv:195`` (bank 4)
     - reset value of the committed flag inverted
     - the core reset with committed stores does not show it
