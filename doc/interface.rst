Tobol-SQ interface
==================

Tobol-SQ is the store queue of one core. A store takes an entry when its address resolves, loads search the queue for the youngest older store that overlaps them, and committed stores leave in commit order towards the L1 data cache. This document gives what is seen at the ports and registers of ``tobol_sq``, exactly enough to build a testbench from. Everything here is in core clock cycles of ``core_clk`` unless it names ``hclk``.

Terms
-----

An address is a doubleword address (physical address bits 51:3, 49 bits). A load or store covers one aligned doubleword, and its byte mask says which of the eight bytes it touches. Byte ``i`` of the 64-bit data is bits ``8*i+7:8*i``.

An age is a reorder-buffer index with a wrap bit (10 bits). The core keeps at most 512 instructions in flight, so the ages of two live instructions differ by at most 511 modulo 1024. For ages ``a`` and ``b`` we write ``d(a, b) = (a - b) mod 1024``.

- Store ``S`` is *older* than load ``L`` when ``S`` is committed, or when ``1 <= d(L.age, S.age) <= 511``.
- Of two stores, the *younger* is the one committed later when both are committed, the uncommitted one when one is committed, and otherwise ``X`` is younger than ``Y`` when ``1 <= d(X.age, Y.age) <= 511``.
- A flush at age ``F`` kills every uncommitted store with ``1 <= d(S.age, F) <= 512``. The upper bound is 512 and not 511, so that a flush sent at the age just before the oldest instruction of a full reorder buffer kills all 512 of them.

A committed store has left the reorder buffer, and its age may be reused while it waits to drain. Its age field is therefore never compared once it has committed.

Handshakes
----------

Every interface but the insert response is a valid/ready pair. A transfer happens in a cycle in which both are high. Valid never waits for ready, and once valid is high the payload must stay unchanged until the transfer. The insert response has no ready and must be taken when it is valid.

Ports
-----

Core-clock ports are timed against ``core_clk``. The AHB-Lite ports are timed against ``hclk``. The side is the die edge that the port stands on.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - signal
     - dir
     - side
     - meaning
   * - ``core_clk``
     - in
     - north
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - west
     - core reset, active low, asserted asynchronously
   * - ``ldq0_valid``, ``ldq0_ready``
     - in, out
     - north
     - load query 0 handshake
   * - ``ldq0_addr[48:0]``
     - in
     - north
     - load address
   * - ``ldq0_mask[7:0]``
     - in
     - north
     - bytes the load reads, never zero
   * - ``ldq0_age[9:0]``
     - in
     - north
     - load age
   * - ``ldq0_tag[6:0]``
     - in
     - north
     - returned unchanged with the result
   * - ``ldr0_valid``, ``ldr0_ready``
     - out, in
     - north
     - load result 0 handshake
   * - ``ldr0_data[63:0]``
     - out
     - north
     - forwarded bytes, zero outside ``ldr0_mask``
   * - ``ldr0_mask[7:0]``
     - out
     - north
     - bytes that ``ldr0_data`` supplies
   * - ``ldr0_status[2:0]``
     - out
     - north
     - result status (table below)
   * - ``ldr0_tag[6:0]``
     - out
     - north
     - the query's tag
   * - ``ldq1_*``, ``ldr1_*``
     - 
     - north
     - load query 1 and result 1, as for 0
   * - ``sti_valid``, ``sti_ready``
     - in, out
     - north
     - store insert handshake
   * - ``sti_addr[48:0]``, ``sti_mask[7:0]``, ``sti_age[9:0]``
     - in
     - north
     - store address, byte mask (never zero) and age
   * - ``sth_valid``
     - out
     - north
     - insert response, exactly 6 cycles after the insert's transfer
   * - ``sth_handle[11:0]``
     - out
     - north
     - the new entry's handle, valid when ``sth_status`` is ``ACCEPTED``
   * - ``sth_status[1:0]``
     - out
     - north
     - insert status (table below)
   * - ``std_valid``, ``std_ready``
     - in, out
     - north
     - store data handshake
   * - ``std_handle[11:0]``, ``std_data[63:0]``
     - in
     - north
     - entry and its data; bytes outside the store's mask are ignored
   * - ``commit_valid``, ``commit_ready``
     - in, out
     - west
     - commit handshake
   * - ``commit_handle[11:0]``
     - in
     - west
     - entry to commit
   * - ``flush_valid``, ``flush_ready``
     - in, out
     - west
     - flush handshake
   * - ``flush_age[9:0]``
     - in
     - west
     - age ``F`` of the flush
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - south
     - drain handshake towards the L1 data cache
   * - ``drain_addr[48:0]``, ``drain_mask[7:0]``, ``drain_data[63:0]``
     - out
     - south
     - the store, with data zero outside its mask
   * - ``drain_error``
     - out
     - south
     - a parity error was found in the store's data
   * - ``hclk``, ``hresetn``
     - in
     - east
     - AHB-Lite clock (250 MHz, asynchronous to ``core_clk``) and reset. ``hclk`` may stop while ``core_clk`` runs. The core ports keep working, and register accesses and ``irq`` wait for ``hclk``.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - east
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - east
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - east
     - interrupt, level, in the ``hclk`` domain
   * - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, in, out
     - east
     - scan enable and chains; ``scan_en`` must be 0 in functional mode

Port timing budgets, as the specification gives them: load queries and store ports take 500 ps of the cycle outside the block on inputs, commit and flush 610 ps, every output 555 ps except the drain outputs (445 ps), the ready inputs ``ldr*_ready`` and ``drain_ready`` 500 ps, and the AHB-Lite ports 2.0 ns each way.

Handle
------

A handle names an entry. The generation bit toggles each time the entry is freed, so a handle from before the free no longer matches.

.. list-table::
   :header-rows: 1

   * - bits
     - bank entry (bit 11 = 0)
     - overflow entry (bit 11 = 1)
   * - 11
     - 0
     - 1
   * - 10:8
     - bank
     - 0
   * - 7:4
     - set
     - 0
   * - 3:1
     - way (0 to WAYS-1)
     - overflow index (0 to 7)
   * - 0
     - generation
     - generation

Hash
----

Loads and stores are steered by their address ``A``. The bank, set, filter index and partial tag are:

.. code-block:: text

   bank[2:0]  = A[2:0]   ^ A[9:7]   ^ A[16:14]
   set[3:0]   = A[6:3]   ^ A[13:10] ^ A[20:17]
   fidx[4:0]  = A[25:21] ^ A[30:26]
   ptag[7:0]  = A[38:31] ^ A[46:39] ^ {6'b0, A[48:47]}

Each bank has 16 sets of ``WAYS`` ways (``WAYS`` = 4), 64 entries, and the top adds an overflow buffer of 8 entries. The queue holds 520 stores.

Operation
---------

Load query
~~~~~~~~~~

A query searches the stores that are older than the load and whose masks overlap the load's mask, in the load's bank and in the overflow buffer, and picks the youngest of them. The result comes on the result port of the same number, in query order, with the query's tag.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - code
     - status
     - meaning
   * - 0
     - ``NOMATCH``
     - no older store overlaps the load: read the cache. Data and mask are zero.
   * - 1
     - ``FORWARD``
     - the youngest older overlapping store covers every requested byte. ``ldr_mask`` equals the load's mask and ``ldr_data`` holds those bytes.
   * - 2
     - ``PARTIAL``
     - the youngest older overlapping store covers only some requested bytes. ``ldr_mask`` is the overlap and ``ldr_data`` holds those bytes.
   * - 3
     - ``NODATA``
     - the youngest older overlapping store has no data yet. Data and mask are zero.
   * - 4
     - ``RETRY``
     - a store whose partial tag matches but whose full address differs hides the answer. Data and mask are zero.
   * - 5
     - ``ERROR``
     - the forwarded bytes of the youngest older overlapping store fail their parity check. ``ldr_mask`` and ``ldr_data`` are as for ``FORWARD`` or ``PARTIAL``.

Codes 6 and 7 are never sent. The bank checks the full address only when it reads the store's data, so a partial-tag alias without data gives ``NODATA`` and not ``RETRY``. The core must not complete a ``PARTIAL`` result from the cache, because an older store can still hold the missing bytes. It repeats the query until it gets ``FORWARD`` or ``NOMATCH`` (for example, store A writes bytes 0 to 3 and a younger store B bytes 4 to 7, and a younger load of all eight bytes gets ``PARTIAL`` with B's bytes and mask ``0xF0`` until B drains). The core also repeats after ``NODATA`` and ``RETRY``. Each of them clears once the store in the way drains.

``RETRY`` arises only from a bank entry, because the overflow buffer compares full addresses. When only partial-tag aliases overlap the load and no store with the load's full address does, the result may be ``NOMATCH``, ``NODATA`` or ``RETRY``. Each is correct, because none forwards data. When a partial-tag alias is younger than the store with the load's full address, the result is ``RETRY`` (``NODATA`` if the alias has no data) or the answer for that store.

Without contention the result is valid exactly 7 cycles after the query's transfer (a query in cycle ``t`` gives ``ldr_valid`` in cycle ``t+7`` when the result port is free). The queue has 8 result places for each port and accepts a query only when its result has a place, so ``ldq_ready`` falls when 8 results of that port are in flight or waiting. A query also waits when it loses the bank's read port. Each bank has one read port, taken by one load or one drain a cycle. Between two loads the older wins, except that a load that lost in the previous cycle always wins. The drain wins over a load once it has waited 4 cycles.

Store insert
~~~~~~~~~~~~

An insert takes a free way of the store's set in its bank. When every way of the set is taken it takes a free overflow entry instead, and when the overflow buffer is full too it is refused with ``FULL``. The response comes exactly 6 cycles after the insert's transfer.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - status
     - meaning
   * - 0
     - ``ACCEPTED``
     - the store holds the entry that ``sth_handle`` names
   * - 1
     - ``FULL``
     - the set and the overflow buffer were full; the store is not held
   * - 2
     - ``FLUSHED``
     - a flush killed the store before it became an entry (below); the store is not held

A ``FULL`` store is retried by the core. If it is refused again, the core flushes younger stores, because only they can hold the space that an older store needs.

A store is visible to every load whose query transfer comes after its ``sth_valid`` cycle. For a load whose query transfer comes earlier the order is free, because a query that waits for its bank's read port searches later than its transfer. The core's load queue catches loads that missed the store.

``sti_ready`` is low in the cycle after a store data write has lost the write port to an insert, and during reset. Otherwise it is high.

Store data
~~~~~~~~~~

A data write gives the store's 64 bits, with byte parity kept alongside. It is dropped without notice when the handle's generation bit differs from the entry's, when the entry is free or killed, or when its data has already been written. The core sends no data write or commit for a store after the transfer of a flush that kills it, because one generation bit tells apart only the last two owners of a way. Each bank has one write port, used by an insert or a data write. The insert wins, and ``sti_ready`` falls after a data write has lost, so a data write waits at most 2 cycles.

A data write is visible to every load whose query transfer comes 3 or more cycles after the data write's transfer. For an earlier load the order is free, and such a load may get ``NODATA``. ``std_ready`` is low during reset, and can fall while a data write waits for the write port.

Commit
~~~~~~

A commit marks the entry committed and queues it for draining in commit order, in a drain queue of 32 handles. ``commit_ready`` is low while the drain queue is full and during reset. The core commits only live entries, each once, in program order. A committed store is older than every load, and is never killed by a flush. A commit that names a free or killed entry, or carries a stale generation bit, is a protocol error. The store is then skipped at the drain and counted in the protocol error counter.

Drain
~~~~~

Committed stores leave on the drain port in commit order, each once, whether they sit in a bank or in the overflow buffer. A store whose data has not been written waits at the head until the data write arrives. The drain transfer frees the entry. An insert whose transfer comes after the drain transfer finds the entry free. For an insert in that cycle or in the two cycles before it the order is free. A load whose query transfer comes after the drain transfer no longer sees the store, and must find its bytes in the cache. For a load whose query transfer comes in or before that cycle the order is free. ``drain_error`` is set when the parity of a byte in the store's mask fails.

Flush
~~~~~

A flush at age ``F`` kills every uncommitted store younger than ``F`` (see Terms). It acts on bank entries, overflow entries and inserts in flight alike. The response of an insert reports ``FLUSHED`` when the insert's transfer came in the same cycle as the flush's transfer or in one of the two cycles before it, and the store is younger than ``F``. An insert whose transfer came 3 or more cycles before the flush got an ``ACCEPTED`` or ``FULL`` response, and an accepted one is killed as an entry. An insert whose transfer comes after the flush's transfer is never killed by it. ``flush_ready`` is low only during reset.

A killed store is never seen by a load whose query transfer comes after the flush's transfer. Its way becomes free again once the bank has removed its count from the filter, within 20 cycles of the last flush's transfer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two loads, one bank, one cycle
     - the older load takes the read port and the other waits a cycle (see Load query); results are unaffected
   * - load and insert, same address
     - the load sees the store if its transfer comes after the ``sth_valid`` cycle; an earlier load may or may not see it
   * - load and data write, same entry
     - the load sees the data if its transfer comes 3 or more cycles after the data write's transfer; an earlier load may get ``NODATA``
   * - load and commit, same store
     - a load whose transfer comes after the commit's transfer sees the store as committed, and for a load in the same cycle the order is free
   * - load and drain, same store
     - a load whose transfer comes after the drain transfer does not see the store; one in or before that cycle may or may not see it, and either answer is correct because the cache has accepted the store
   * - load and flush
     - a load whose transfer comes after the flush's transfer sees no killed store; one in or before it may see it, and the core discards its result
   * - insert and flush
     - see Flush; the insert's response reports ``FLUSHED`` or the entry is killed
   * - data write and flush
     - a data write to a killed entry is dropped; one to a surviving entry is kept
   * - commit and flush in one cycle
     - the commit wins: a committed store is never killed
   * - commit and insert, same entry
     - a commit that names the handle that an insert in flight will receive may count for that store, or be skipped as a protocol error. When it counts for that store, the store's own commit is skipped as a protocol error
   * - insert and data write, one bank
     - the insert takes the write port; the data write waits and ``sti_ready`` falls for a cycle
   * - drain and load, one bank
     - the load wins until the drain has waited 4 cycles
   * - drain and insert, one bank
     - no conflict: the drain uses the read port and the insert the write port
   * - a freed way and a new insert
     - the new store gets the way with the toggled generation bit, so the old handle is stale
   * - two stores, same bytes, both committed
     - the one committed later is younger, whatever their ages
   * - AHB-Lite access during a core reset
     - core-domain registers answer ``ERROR``, and ``hclk``-domain registers work. An access to a core-domain register already in progress when ``core_rst_n`` falls is answered ``OKAY`` or ``ERROR``, and a read may return any data.

Reset
-----

Each reset is asserted asynchronously and released synchronously to its own clock through a two-stage synchronizer. Every ready and valid output of the core domain is low from the first cycle in which ``core_rst_n`` is low until the synchronized reset is released. ``hreadyout`` stays high during ``hresetn``, as AHB-Lite requires, and ``irq`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it clears
     - minimum length
   * - ``core_rst_n``
     - every store, load and drain in flight, the drain queue, results not yet taken, counters and the error log; ``sq_regs`` sees it through a synchronizer and answers core-domain registers with ``ERROR``
     - 8 ``core_clk`` cycles and 3 ``hclk`` cycles
   * - ``hresetn``
     - the ``hclk`` registers (control, interrupt) and any AHB-Lite transfer in progress
     - 3 ``hclk`` cycles and 4 ``core_clk`` cycles

After ``core_rst_n`` rises, ``ldq*_ready``, ``sti_ready``, ``std_ready``, ``commit_ready`` and ``flush_ready`` rise no later than the 4th ``core_clk`` rising edge, and a transfer in the first cycle in which they are high is accepted. A core reset alone leaves the control register as written. An ``hresetn`` alone leaves the stores in the queue and clears the control register, which stops parity injection.

The AHB-Lite fabric is itself reset by ``hresetn``, so no transfer is expected while the pin is low. ``sq_regs`` stays in reset for two more ``hclk`` edges after the pin rises. An address phase that the fabric presents in that interval (with ``hready`` high because another slave drives it) gets ``hreadyout`` low in its data phase and the two-cycle ``ERROR`` response once the reset ends, and has no effect. A core reset does not clear ``ERROR_PENDING``, and errors counted while ``hresetn`` is low do not set it. Errors counted in the 3 ``core_clk`` cycles after ``hresetn`` rises may or may not set it.

Registers
---------

The registers are 32 bits wide at word addresses on the AHB-Lite port. Byte and halfword accesses are answered ``OKAY`` and treated as word accesses. A read of an address not listed returns 0, and a write to it is ignored with ``OKAY``. Bits that the table does not list read as 0 and ignore writes. A write to a read-only register is ignored, and is answered like a read of it (``OKAY``, or ``ERROR`` during a core reset for a core-domain register). ``ERROR_CLEAR`` reads as 0. Apart from the interval after ``hresetn`` described under Reset, ``hclk``-domain registers answer with no wait state, and core-domain registers with at most 8 wait states (``hreadyout`` low) because each access crosses to ``core_clk`` and back.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - offset
     - name
     - domain
     - fields
   * - 0x000
     - ``CTRL``
     - hclk, RW
     - bit 0 ``INJECT_PARITY``: while set, each data write stores byte 0 with inverted parity. A data write that transfers within 8 ``core_clk`` cycles of the end of the ``CTRL`` write's data phase may store either parity. Bit 1 ``IRQ_ENABLE``. Reset 0.
   * - 0x004
     - ``STATUS``
     - hclk, RO
     - bit 0 ``CORE_RESET``: the core domain is in reset. Bit 1 ``ERROR_PENDING``.
   * - 0x008
     - ``ERROR_CLEAR``
     - hclk, W
     - writing bit 0 clears ``ERROR_PENDING`` and ``irq``
   * - 0x010
     - ``LOADS``
     - core, RO
     - load results sent
   * - 0x014
     - ``FORWARDS``
     - core, RO
     - load results with status ``FORWARD``
   * - 0x018
     - ``INSERTS``
     - core, RO
     - inserts answered ``ACCEPTED``
   * - 0x01C
     - ``FULLS``
     - core, RO
     - inserts answered ``FULL``
   * - 0x020
     - ``DRAINS``
     - core, RO
     - drain transfers
   * - 0x024
     - ``FLUSHES``
     - core, RO
     - flush transfers
   * - 0x028
     - ``PARITY_ERRORS``
     - core, RO
     - load results with status ``ERROR`` plus drains with ``drain_error``
   * - 0x02C
     - ``PROTOCOL_ERRORS``
     - core, RO
     - commits of free, killed or stale entries
   * - 0x030
     - ``ERROR_LOG``
     - core, RO
     - bit 31 valid, bits 11:0 the handle of the first store with a parity error since the last core reset. A load finds the error when its result is formed, and a drain at its transfer. When several find an error in one cycle, load port 0 counts as first, then port 1, then the drain.

The counters are 32 bits, wrap, and are cleared by ``core_rst_n``. A counter counts its event within 2 ``core_clk`` cycles, and a read returns the counter as it stands at one ``core_clk`` edge during the access. ``PROTOCOL_ERRORS`` counts a bad commit when the drain skips it, in its place in commit order.

``ERROR_PENDING`` is set within 10 ``hclk`` cycles of a parity error or protocol error being counted. An error counted in the 10 ``hclk`` cycles before an ``ERROR_CLEAR`` write may set it again after the clear. ``irq`` is ``ERROR_PENDING`` and ``IRQ_ENABLE``.
