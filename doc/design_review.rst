Design review
=============

The plan was reviewed twice before design work, each time against the requirements by readers who had no part in it. Each row is a case that failed on the plan as it then stood, with the fix now in the specification and the testbench run or flow step that covers it. Runs are the ``+test=`` names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A flush arrives while a younger insert is still in the port register or in transport. The store is allocated live after the entries were compared, never gets data, and younger loads get ``NODATA`` for ever.
     - high
     - The flush travels the same registers as the inserts and is applied at the end of Q3. The insert in the bank's Q3 and the three insert records in the top compare their ages in that cycle, and the response says ``FLUSHED``.
     - ``flush`` (insert path); message model
   * - 2
     - A committed store waits while the L1 holds ``drain_ready`` low. 600 ages later a load to its address sees it as younger, because its age has wrapped, and reads stale cache data.
     - high
     - A committed entry is older than every load, insert and flush, whatever its age. Committed entries are ordered by a commit sequence number.
     - ``order`` (600 ages); pipeline model
   * - 3
     - A data write waits behind inserts, its store is flushed and the way re-allocated, and the old write lands on the new store. Or the drain reads the macro on the edge the data is written.
     - high
     - A generation bit in the handle and the entry; stale, free, killed or already written entries drop the write. The data write wins within 2 cycles. The drain checks ``data_valid`` in Q3 and is replayed while it is clear.
     - ``flush`` (starved data write), ``order`` (just written); pipeline model
   * - 4
     - A bank store and a younger overflow store to one address commit in that order, and the overflow read returns first, so the L1 keeps the older value. ``ldr_ready`` falling late in a cycle cannot stop eight banks, and results are lost.
     - high
     - Banks never stall. Results go to 8-entry FIFOs behind a credit count, and the drain uses 8 return slots taken in commit order and presented in order.
     - ``order`` (bank and overflow drains); ``random``
   * - 5
     - An insert to a full set is written to the overflow buffer three cycles later than a bank entry would be, so a load in between misses it only in that case.
     - medium
     - One visibility point for both paths, the insert response, which comes after the overflow write.
     - ``visibility`` (full set)
   * - 6
     - A synchronous reset accepts an insert in the edge it is asserted. A gated bank misses its reset edges and keeps a filter count of 127. A register read during a core reset never gets its acknowledge and holds the fabric.
     - high
     - Synchronizers of non-scan flops with an asynchronous clear gate every ready and valid. Reset opens every clock gate. Core-domain registers answer ``ERROR`` during a core reset, and either reset clears both ends of each handshake.
     - ``reset_traffic``, ``reset_min``, ``parity`` (core reset registers)
   * - 7
     - Two bank rows and a 12 um channel use 180 of the 190 um of height, leaving no room for the 450 top signals that must cross horizontally north of the banks.
     - high
     - The die is sized from its strips. The north strip comes from the nets measured at a column cut (2,323 in run top-3, 76 um of strip), and the banks from the specification's 54% utilization (90.72 um square), which gives a die of 549.18 x 274.59 um, inside the specification's die-area goals of 8,231 um2 for the bank and 150,800 um2 for the top.
     - die derived in the plan; floorplan check in CI; die-area goals in sign-off; global route without overflow with the 76 um north strip (runs top-6, top-8 and top-13)
   * - 8
     - At 6 ways a 10-bit handle aliases ways 4 and 5 onto 0 and 1.
     - medium
     - A 3-bit way field and a generation bit give 12-bit handles.
     - RTL elaborated at ``WAYS`` 3 to 6
   * - 9
     - The overflow buffer was searched in Q1 and the bank in Q3. An older overflow store freed at the end of Q1 and a younger bank store freed a cycle later leave a load with neither, or with only the older one, which it forwards.
     - high
     - Overflow updates pass the same two registers as a bank's, and the overflow buffer is searched in the load's Q3, so both are seen at one instant.
     - ``order`` (overflow then bank); pipeline model
   * - 10
     - With ``drain_ready`` low, 40 committed stores can be live, and a drain-queue slot with a wrap bit (6 bits) orders only 32. A store committed 33 places later ranks as older.
     - high
     - A 7-bit commit sequence number, compared modulo 128, orders up to 45 live committed stores (design plan, Entry state in flops).
     - ``order`` (forty committed); message model
   * - 11
     - With a full reorder buffer the youngest store is 512 ages past the flush age and counted as older, so an interrupt flush misses it.
     - high
     - A flush kills stores whose distance from the flush age is 1 to 512.
     - ``flush`` (full window); message model
   * - 12
     - ``PARTIAL`` leaves open whether the missing bytes may come from the cache, which is wrong when an older store holds them.
     - medium
     - The interface states that a ``PARTIAL`` result is never completed from the cache, and the core repeats the query.
     - ``visibility`` (partial)
   * - 13
     - An AHB-Lite address phase accepted in the cycles after ``hresetn`` rises, while ``sq_regs`` is still held by its synchronizer, is lost and answered ``OKAY``.
     - high
     - A flop cleared only by ``hresetn`` records the address phase, ``hreadyout`` stays low for it, and it ends with ``ERROR`` after the reset.
     - ``parity`` (address phase after ``hresetn``)
