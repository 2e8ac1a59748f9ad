Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, against bars of 26 and 14. It runs for the top and for the bank partition. The bank's configuration uses the top's testbench, so its draw replaces the ``sq_bank`` module and each mutant sits in all eight banks at once, while a mutant of the top's draw sits in one bank instance.

For the top, the testbench as first written caught 21 of 30 and 13 of 20. Directed cases were then added in every bank (flush at distances 511 to 513 for inserts in flight, the immediate free of flushed recent inserts, commits beside flushes, commit rank across ways, the drain's 4-cycle wait under loads, overflow and bank drains mixed, a core reset with committed stores), which brought the top to 26 of 30 and 14 of 20. The first check of the bank then caught only 23 of 30 and 15 of 20, so it failed its bar of 26.

The bank's seven survivors pointed at four gaps. No test took a way in each set and way of a bank by an insert one or two cycles before a flush, and none reused that way after an accepted store, where the generation bit shows whether the way was freed at once or by the walk. No test held a committed bank store and a committed overflow store to the same bytes with commit sequences one apart. No test loaded at an age older than a store in a high way. And no test made a filter counter run past its range. We added these directed cases, each checked against the reference model and by the test itself:

- In the flush run, for every way of every set in every bank, a store killed by a flush while inserts flushed one and two cycles before it went to its own set or to its own way in another set, and then flushed inserts at that way one and two cycles before a flush and in its own cycle. The next store of the set must take the way with the generation bit of its last accepted store toggled once, and a load of that store's own age must answer ``NOMATCH``, also after commits of free entries at the same way (protocol errors).
- In the flush run, a store with data beside 130 inserts flushed one cycle before their flushes and 130 flushed two cycles before, with a load of it in every cycle. A filter count that is not removed with its flushed insert wraps to zero within 128 of them.
- In the order run, for each way of a set in every bank, a store committed right after an overflow store to the same bytes. The second round of each bank starts two commits later, so every way meets bit 1 of the commit sequence both set and clear.
- In the visibility run, four stores on one filter index in each set of each bank, so that every filter counter reads 4.

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - before
     - after
     - bar
   * - ``tobol_sq``
     - all
     - 26 of 30
     - 29 of 30
     - 26
   * - ``tobol_sq``
     - control
     - 14 of 20
     - 20 of 20
     - 14
   * - ``sq_bank``
     - all
     - 23 of 30
     - 28 of 30
     - 26
   * - ``sq_bank``
     - control
     - 15 of 20
     - 17 of 20
     - 14

The eleven runs now take 4.7 s of simulation together in the top's check (3.97 s before) and 4.9 s in the bank's. Line and branch coverage of the top stay at 100%.

Reset synchronizer
------------------

Once the drain registered a bank's result before the slot decision, the top's check caught 28 of 30 and 20 of 20. One survivor was the known drain mutant, now at ``sq_drain.sv:336``. It still turns the ``READY`` state of an overflow return that cannot bypass into ``REPLAY``, and the new register sits only on the bank path, so the reason in the table below still holds. The other was new:

.. code-block:: text

   survivor 10 (all): rtl/sq_reset_sync.sv:21: g_merge[0].u_merge.g_tail[0].u_gate.clk inverted at pin CLK of u_core_reset_sync.sync_stage2

With the second stage of the core reset synchronizer on the falling edge, the synchronized reset is released half a cycle after the first stage instead of a full cycle. It gates every ready and valid output directly (``flush_ready`` is the synchronized reset itself), so the readies are already high at the second rising edge after ``core_rst_n`` rises, where a two-stage synchronizer (interface specification, section Reset) still holds them low. Every register of the core, the banks' own reset register included, leaves reset one cycle early, so the rest of the behaviour matches an earlier release of the pin. The testbench only checked that the readies rise by the 4th edge and take a transfer in their first high cycle, so an early release passed.

We added a check to the testbench that runs at every ``core_clk`` edge in every test. Every ready and valid output must be low while ``core_rst_n`` is low and at the first two edges after it rises. Edges within 20 ps of a change of the pin are skipped, since the bench cannot tell which side of the edge the synchronizer saw. The mutant now fails at the end of the first reset of a run (mutant 10, in the parity run with seed 6):

.. code-block:: text

   BENCH ERROR cycle 13: ready or valid outputs 1111110000 high 1.500 ns after core_rst_n rose

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - before
     - after
     - bar
   * - ``tobol_sq``
     - all
     - 28 of 30
     - 29 of 30
     - 26
   * - ``tobol_sq``
     - control
     - 20 of 20
     - 20 of 20
     - 14

The default bench passes all eleven runs with the check, and the check of the top took 596 s with three jobs. The bank's configuration was not run again for this change.

Drain skid register
-------------------

With the skid register behind the drain output register, the top's check caught 28 of 30 and 20 of 20 (three jobs, 721 s). The known drain mutant moved to ``sq_drain.sv:356``, and its reason below still holds. The other survivor was new to the draw:

.. code-block:: text

   survivor 2 (all): rtl/sq_bank_filter.sv:40: u_bank7.reset inverted as the condition of 'pending_valid <= '0;', in the logic of u_bank7.u_filter.pending_valid

With it, ``u_bank7``'s filter never subtracts a removal, so each counter counts the inserts on its index modulo 128. The flush run's filter case wraps a counter only in bank 0. The visibility run now starts with a case that, in every bank, takes 127 stores on one filter index through insert and flush, then inserts a 128th with data and loads it. The correct design holds a count of 1 and forwards. On a copy of the RTL with the condition inverted in every bank, the run fails in all eight banks:

.. code-block:: text

   BENCH ERROR cycle 1297: bank 7 filter index 10 after 127 freed stores: load 102c32c2f433c mask ff got NOMATCH mask 00 data 0000000000000000, expected FORWARD mask ff data dbe45630980a6031

The visibility run grew from 2,903 to 4,198 cycles, and the eleven runs take 12.4 s together. With the case in, the top's check caught 29 of 30 and 20 of 20, both on the first form of the skid register and on the final one, whose data enable no longer waits for ``drain_ready`` (646 s with three jobs). The survivor left is the known drain mutant at ``sq_drain.sv:356``.

On the third form of the skid register, where ``drain_ready`` selects last, the draw moved again: 29 of 30 and 19 of 20 (811 s). The known drain mutant is now at ``sq_drain.sv:347``, and a new control survivor appeared:

.. code-block:: text

   survivor 109 (control): rtl/sq_bank_entries.sv:220: u_bank4.u_entries.commit_take[60] stuck at 0 as the condition of 'entry_sequence[s][w] <= cm_sequence;', in the logic of u_bank4.u_entries.entry_sequence

Entry 60 of bank 4 (set 15, way 0) then keeps a stale commit sequence, and two committed stores on the same bytes are ordered wrongly. No test committed stores in every set and way of a bank on the same bytes and loaded between the commits. The order run now does so in every bank: in each set, four stores to one address fill the four ways, and with ``drain_ready`` low they commit one a cycle, with a load after each commit that must forward the store just committed. The ways commit in the order 0, 1, 2, 3 and then 2, 3, 0, 1, 512 commits later, so every way lies between two others once, and a stale sequence fails one of its two loads whatever its value. On copies of the RTL that skip the sequence of entry 60 or entry 5 in every bank, the order run fails (90 and 32 errors), for example:

.. code-block:: text

   BENCH ERROR cycle 6836: bank 0 set 1 way 1, commit 2 of 4 in round 0: load got FORWARD mask ff data 75fef45bc53f3a54, expected FORWARD data 78fb1bfe6e747d95

The same order run, on a testbench build that takes the mutated bank and entry from a plusarg, failed for each of the 512 single-entry mutants. The order run grew from 8,733 to 11,269 cycles, and the eleven runs take 11.1 s together.
With the case in, the top's check caught 29 of 30 and 20 of 20 on the final RTL (609 s with three jobs), the drain mutant at ``sq_drain.sv:347`` being the survivor.

The bad-commit mends (a stale commit in a flush's cycle, and a drain read checked against its slot's commit sequence) came with the bench run ``bad_commits``, which fails on the RTL before them with 72 errors. On the mended RTL the top's check caught 29 of 30 and 20 of 20 (348 s with six jobs), ``bad_commits`` catching the control mutant that ties the commit's generation bit to 0 in bank 7's commit match. The drain mutant moved to ``sq_drain.sv:378``, and its reason below still holds. In the whole sign-off runs of bank-12 and bank-13 on the same RTL the bank's check passed with the five survivors of the table below, two of them at new lines (``sq_bank_entries.sv:342`` and ``:141``).

The bank's commit now takes only an uncommitted entry, so that a store whose early commit counted for its insert in flight drains once. Its test is the early commit rounds of ``bad_commits`` (a commit of the handle that the insert will receive, 0 to 4 cycles after it, then the store's own commit with the drain held), which fail on the RTL before the mend with 42 errors, all in the bank-way rounds with the commit 1 to 4 cycles after the insert. On the mended RTL the top's check caught 29 of 30 and 20 of 20 (640 s with three jobs, the rounds then a run of their own), and the bank's 28 of 30 and 17 of 20 (135 s with six jobs) with the five survivors of the table below, the ``empty`` one now at ``sq_bank_entries.sv:343``.

Survivors
---------

The top's survivor changes only the timing of some drains, which the interface specification leaves free. Each of the bank's survivors changes no port of the top under any input sequence, for the reason given, so no testbench of the top can catch it. The check cannot prove this, because it looks at the bank's own ports and cuts out the macros.

.. list-table::
   :header-rows: 1

   * - configuration
     - place
     - mutant
     - reason
   * - ``tobol_sq``
     - ``sq_drain.sv:378``
     - ``READY`` state of an overflow drain return becomes ``REPLAY``
     - A store that returns before its slot can go to the output register is read again from the overflow buffer until it goes there directly. Order, data and errors are unchanged, and no drain latency is specified.
   * - ``sq_bank``
     - ``sq_clock_gate.sv:10``
     - write clock gate of the macro at depth 1, column 0, enable stuck at 1
     - The macro's own write enable pin still carries the write enable, so the extra clock edges write nothing. Only power changes.
   * - ``sq_bank``
     - ``sq_bank_entries.sv:343``
     - entry 4 left out of ``empty``
     - The top does not use a bank's ``empty``. Inside the bank it can only close the root clock gate while nothing is in flight (no request, pipeline stage, walk, filter removal or result), when no register would change anyway.
   * - ``sq_bank``
     - ``sq_bank_search.sv:244``
     - macro read enable without the data valid of the selected entry
     - The extra word read belongs to an entry without data. ``NODATA`` and the drain's replay status carry no data, and the drain keeps only good returns, so the word is never used.
   * - ``sq_bank``
     - ``sq_bank_entries.sv:141``
     - an insert that meets a killing flush in the bank's Q3 is allocated
     - Both requests have the same latency, so they meet in Q3 only when their transfers share a cycle, and ``sq_steer`` drops such an insert before it reaches a bank.
   * - ``sq_bank``
     - ``sq_bank_read.sv:185``
     - ``rr_port`` inverted
     - The top routes load results by ``rk_port`` and leaves ``rr_port`` unused.

Known weaknesses of the testbench
---------------------------------

- The directed ``order`` and ``flush`` tests drew their addresses at random within one set, and about one pair in 256 shared a partial tag, where a younger alias makes ``RETRY`` or ``NODATA`` the specified answer instead of the exact one that the test expected. A sweep of seeds 41 to 60 failed 15 of 40 runs so. These tests now take addresses that alias nothing in their set (``addr_apart``), and the sweep passes 40 of 40. The default runs were not affected.
- The reference model does not model the filter, so where a store with the load's address lies under a younger alias it accepts that store's ``FORWARD`` as well as ``RETRY``. The random tests would therefore not catch a design that forwards past a younger alias. The bank's own search selects the youngest matching partial tag, which prevents it there; the overflow buffer's match was not examined for this case.
- When a commit names the handle that an insert in flight will receive, the reference model always counts that commit as the protocol error and the store's own commit as the one that counts, where the interface allows either. The early commit rounds of the ``bad_commits`` run therefore commits nothing else between the two commits, so that the drain order is the same either way. A test with another commit between them would meet a false order error from the model, and the bench cannot tell which of the two commits counted. The model also counts the protocol error at the commit, where the design counts it when the drain skips the slot, so the counters are compared only after the drain.
