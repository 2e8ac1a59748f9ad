Coverage
========

The sign-off coverage check runs all eleven bench runs on the RTL and needs 90% of its lines and of its branches, with every instance of a module counted as one. The top (``signoff/tobol_sq.toml``) is measured on its own bench, and the bank (``signoff/sq_bank.toml``) through the same bench at ``dut.u_bank0``. We ran ``signoff run ... --only design,bench,coverage`` for both, and the top again with ``lock`` and ``mutants`` added.

.. list-table::
   :header-rows: 1

   * - configuration
     - lines before
     - branches before
     - lines after
     - branches after
   * - ``tobol_sq``
     - 99.5% (1237 of 1243)
     - 98.6% (357 of 362)
     - 100% (1241 of 1241)
     - 100% (360 of 360)
   * - ``sq_bank``
     - 100% (374 of 374)
     - 100% (77 of 77)
     - 100% (374 of 374)
     - 100% (77 of 77)

Both were above the bars before. Five branches of the top were never taken:

.. code-block:: text

   rtl/sq_drain.sv:190            else   end else if (request_waited != 3'd4) begin
   rtl/sq_overflow.sv:399         if     end else if (read_byte_error != 8'd0) begin
   rtl/sq_overflow_search.sv:230  elsif  end else if (parity_error) begin
   rtl/sq_regs_bus.sv:154         else   if (!core_write) begin
   rtl/tobol_sq.sv:1151           if     end else if (result_error_found[1]) begin

Four of them are cases that the Tobol-SQ interface describes (sections Load query, Drain and Registers) and the bench did not try. The parity run now stores a word with inverted parity in an overflow entry and checks the ``ERROR`` result on ``ldr1``, a ``FORWARD`` without byte 0, and ``drain_error`` on that store's drain alone. It also writes all ones to the read-only registers (``LOADS``, ``INSERTS``, ``DRAINS``, ``PARITY_ERRORS``, ``ERROR_LOG``, ``STATUS``), expects ``OKAY`` and unchanged values, and expects ``ERROR`` for a write to ``DRAINS`` during a core reset. Every result is checked against the reference model, and all runs pass.

The fifth cannot be reached, so it has the only exclusion. A drain request that has waited 4 cycles is forced and the steer grants it in that cycle, so the wait count is never held at 4 and the ``else`` arm of its saturation test is dead.

The mutant check is unchanged at 26 of 30 and 14 of 20, with the same survivors as listed in the mutant record.
