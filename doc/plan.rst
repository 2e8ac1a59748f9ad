Tobol-SQ design plan
====================

Tobol-SQ is the store queue of one core of a server processor, built on ASAP7 for a 900 MHz core clock (1.111 ns). Stores take an entry when their address resolves, so entries are allocated by an address hash and not in program order. Eight identical bank partitions (``sq_bank``) hold 64 stores each, and the top (``tobol_sq``) adds an eight-entry overflow buffer, the hash steering, the merge of bank and overflow hits, the in-order drain and the AHB-Lite registers. What the ports and registers do is specified in the interface document (Tobol-SQ interface). This document explains how it is built.

The memory release withdraws the masked 64x64 two-port macro, so each bank keeps its full addresses, data and parity in six ``fakeregfile_32x46`` (32 words of 46 bits, one read port, one write port with a bit mask), two deep by three wide. That is 64 words of 138 bits, one word an entry.

Pipeline
--------

Every request passes the same stages, so that a load sees the state of the bank and of the overflow buffer at one instant. A request that transfers at a port in cycle ``t`` is written into the port register (or a two-entry input FIFO) at the end of ``t``. The table gives the cycle in which each stage works.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - where
     - work
   * - t+1 (Q1)
     - top, ``sq_steer``
     - hash to bank, set, partial tag and filter index; read-port and write-port arbitration per bank; result into the steer registers
   * - t+2 (Q2)
     - wires
     - transport from the steer registers to the bank input registers, and to the overflow's aligned registers
   * - t+3 (Q3)
     - bank, overflow
     - every state change is applied at the end of this cycle; loads read the set and the overflow buffer as they are in this cycle
   * - t+4 (Q4)
     - bank, overflow
     - youngest-older select, macro read address and enable; macro write of the insert or data write of cycle t+3
   * - t+5 (Q5)
     - bank
     - macro read, depth mux, full-address compare, parity check, byte merge, bank output register
   * - t+6 (Q6)
     - top, ``sq_merge``
     - transport, merge of the bank hit with the overflow hit, result FIFO write
   * - t+7
     - top
     - the result FIFO's head drives ``ldr*``

An insert follows the same path up to Q3, where the bank picks a free way. The bank's answer is registered at the end of Q3 and reaches the top's return register at the end of t+4. In t+5 the top writes the overflow buffer when the set was full, and registers the response, which drives ``sth_*`` in t+6.

State changes (insert, data write, commit, free, flush) are applied at the end of Q3 of their own request in the banks and in the overflow buffer alike. Every decision in Q3 uses the state at the start of the cycle, so a way freed in a cycle can be taken from the next one. The top delays the overflow buffer's updates by the same two registers that carry a bank's requests, and searches the overflow buffer in the load's Q3 cycle. A load therefore sees the bank and the overflow buffer at the same instant, and frees and commits can never be seen in one and missed in the other (for example an older overflow store freed one cycle before a younger bank store).

A macro is written one cycle after the entry flops change, at the end of Q4. The first load that can see the change has its Q3 one cycle later and reads the macro at the end of its Q4, one edge after the write, so a macro is never read and written at the same word on the same edge.

Bank
----

Entry state in flops
~~~~~~~~~~~~~~~~~~~~

Each entry holds, in flops, the bits that a flush or a set search compares every cycle.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - the way is taken (live or killed)
   * - ``killed``
     - 1
     - killed by a flush, waiting for the filter walk
   * - ``committed``
     - 1
     - committed; ages are no longer compared
   * - ``data_valid``
     - 1
     - the data write has been taken
   * - ``generation``
     - 1
     - toggles when the way is freed
   * - ``ptag``
     - 8
     - partial tag
   * - ``mask``
     - 8
     - byte mask
   * - ``age``
     - 10
     - age
   * - ``sequence``
     - 7
     - commit sequence number, valid when committed
   * - ``fidx``
     - 5
     - filter index, kept so the count can be removed at the free

Up to 45 committed stores can hold an entry (32 in the drain queue, 8 in the drain return slots, one each in the drain output register and its skid register, and three drained whose free has not reached Q3 yet), so committed stores are ordered by a 7-bit commit sequence number compared modulo 128. Of two committed entries ``X`` is younger when ``1 <= (X.sequence - Y.sequence) mod 128 <= 63``.

Filter
~~~~~~

The bank keeps 32 counters of 7 bits, indexed by the filter index, counting the entries that are valid (live or killed). A load whose counter is zero finds nothing, and the bank skips its macro read. An insert increments its counter, a drain free decrements it, and the flush walk removes the counts of killed entries. The counters never read lower than the number of matching entries.

Flush and walk
~~~~~~~~~~~~~~

The flush age is registered in every bank and compared with all 64 ages in Q3. Each live, uncommitted entry younger than the flush, which is not being committed in the same cycle, gets ``killed``. A killed entry matches no load and takes no data write or commit. In the flush's Q3 the insert in the bank's Q3 is not allocated, and the top marks the inserts in its return register (t+4) and at the overflow write (t+5) as flushed when they are younger. The inserts in the port register, Q1 and Q2 transferred after the flush and are not compared. A killed overflow entry is freed at once, because it has no filter count. From the next cycle a walk visits one set a cycle, from set 0 to set 15. For each killed way of the set it decrements that way's filter counter, clears ``valid`` and ``killed`` and toggles ``generation``. A new flush restarts the walk at set 0, which is safe because entries already walked are free. An insert that transferred one or two cycles before the flush has already taken its way when the flush reaches the bank, but is answered ``FLUSHED``, so no handle names it. The bank remembers the ways taken in its last two Q3 cycles, with their generation bits, and frees such a way at once, keeping its generation bit, instead of leaving it to the walk. Only a commit of the way's generation in the flush's cycle keeps the way, because such a commit wins over the flush, and a commit with a stale generation changes nothing. A counter can therefore lose up to ``WAYS`` counts from the walk, two from these frees and one from a drain free, and gain one from an insert, in the same cycle. Removals are registered and subtracted one cycle after Q3, so a counter can read one high for a cycle but never low.

Set search
~~~~~~~~~~

In Q3 the bank reads the ways of the load's set from the entry flops. A way is a candidate when it is live, its partial tag matches, its mask overlaps the load's, it is older than the load, and the filter counter is not zero. The bank also computes, for each pair of ways, which of the two is younger. In Q4 it selects the candidate that is younger than every other candidate and, when that entry has data, drives its macro read. In Q5 it compares the macro's full address with the load's, checks the parity of the bytes that it forwards, and forms the status in this order: ``NOMATCH`` without a candidate, ``NODATA`` when the selected entry has no data, ``RETRY`` on an address mismatch, ``ERROR`` on a parity error, then ``FORWARD`` or ``PARTIAL`` by the mask. The selected entry's ``committed``, ``sequence`` and ``age`` leave the bank at the end of Q4, so that the top can compare them with the overflow hit during Q5.

A load or drain never reads the macro for an entry without data. This matters because a data write applied in the same Q3 writes the macro at the end of Q4, the edge on which the load would read it. A load that meets its selected entry's data write in this way answers ``NODATA``, even when the entry turns out to be a partial-tag alias.

Macros
~~~~~~

An entry ``e = set * WAYS + way`` lies at word ``e mod 32`` of depth ``e / 32``. With ``WAYS`` = 4 depth 0 holds sets 0 to 7 and depth 1 sets 8 to 15. The three macros of a depth hold the 138 bits of a word.

.. list-table::
   :header-rows: 1

   * - macro column
     - bits 45:0
     - written by
   * - 0
     - address 45:0
     - insert
   * - 1
     - data 42:0 in bits 45:3, address 48:46 in bits 2:0
     - data write (45:3), insert (2:0)
   * - 2
     - bits 28:21 byte parity, bits 20:0 data 63:43, bits 45:29 unused
     - data write

The bit mask of the write port keeps the insert and the data write apart in column 1. Bits 45:29 of column 2 are never written and never read. Byte parity is even: the stored bit is the XOR of the byte's eight bits, and ``INJECT_PARITY`` inverts the stored bit of byte 0.

Bank interface
~~~~~~~~~~~~~~

The top drives every bank input from a register (the steer registers, end of Q1), and the bank captures it at the end of Q2. Loads and the drain read share three buses that go to every bank, with a per-bank select, because one insert, one data write, one commit, one free and one flush arrive a cycle at most. Every bank output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock; synchronized core reset, used synchronously after one more register
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - scan; ``scan_en`` is also the clock gates' test enable
   * - ``rd_sel[1:0]``
     - in
     - read port: 0 idle, 1 load bus 0, 2 load bus 1, 3 drain bus
   * - ``ld0_addr[48:0]``, ``ld0_mask[7:0]``, ``ld0_age[9:0]``, ``ld0_set[3:0]``, ``ld0_ptag[7:0]``, ``ld0_fidx[4:0]``
     - in
     - load bus 0, shared by all banks
   * - ``ld1_*``
     - in
     - load bus 1, as bus 0
   * - ``dr_set[3:0]``, ``dr_way[2:0]``, ``dr_generation``, ``dr_slot[2:0]``
     - in
     - drain bus: entry to read and its return slot
   * - ``ins_valid``, ``ins_addr[48:0]``, ``ins_mask[7:0]``, ``ins_age[9:0]``, ``ins_set[3:0]``, ``ins_ptag[7:0]``, ``ins_fidx[4:0]``
     - in
     - insert (valid per bank, payload shared)
   * - ``dw_valid``, ``dw_set[3:0]``, ``dw_way[2:0]``, ``dw_generation``, ``dw_data[63:0]``, ``dw_poison``
     - in
     - data write; ``dw_poison`` inverts byte 0's parity
   * - ``cm_valid``, ``cm_set[3:0]``, ``cm_way[2:0]``, ``cm_generation``, ``cm_sequence[6:0]``
     - in
     - commit
   * - ``fr_valid``, ``fr_set[3:0]``, ``fr_way[2:0]``
     - in
     - free after the drain transfer
   * - ``fl_valid``, ``fl_age[9:0]``
     - in
     - flush (same in every bank)
   * - ``ia_valid``, ``ia_full``, ``ia_flushed``, ``ia_way[2:0]``, ``ia_generation``
     - out
     - insert answer, end of Q3: set full, dropped by a flush, or the way taken and its generation
   * - ``rr_valid``, ``rr_drain``, ``rr_port``, ``rr_slot[2:0]``
     - out
     - read result, end of Q5: a load result for port ``rr_port``, or a drain result for slot ``rr_slot``
   * - ``rr_status[2:0]``
     - out
     - load status as at the ports; for a drain 0 ok, 1 replay (no data yet), 2 stale (not a live committed entry), 3 ok with a parity error
   * - ``rr_data[63:0]``, ``rr_mask[7:0]``, ``rr_addr[48:0]``
     - out
     - forwarded bytes and their mask; for a drain the store's data, mask and address
   * - ``rr_hit``, ``rr_committed``, ``rr_sequence[6:0]``, ``rr_age[9:0]``, ``rr_way[2:0]``, ``rr_generation``
     - out
     - the selected entry and its order key, for the merge, the error log and the drain's commit check
   * - ``rk_valid``, ``rk_port``, ``rk_hit``, ``rk_committed``, ``rk_sequence[6:0]``, ``rk_age[9:0]``
     - out
     - a load's selected entry and its order key, end of Q4
   * - ``empty``
     - out
     - no way is valid

The bank's clock gate sits at the root of its tree. Its enable is the OR of every request valid at the bank's inputs, every valid inside the bank (entries, pipeline stages, output registers and the walk) and reset, so a bank with no store and nothing in flight stops. The output valids are part of the enable, so a result register is always cleared by one more edge before the clock stops.

Each bank port has a budget of 680 ps of the cycle outside the bank, counted from the mean clock arrival at the bank's registers, which leaves the bank 1111 - 680 - 33 = 398 ps on each side. The request valids (``rd_sel``, ``ins_valid``, ``dw_valid``, ``cm_valid``, ``fr_valid``, ``fl_valid``) and ``rst_n`` get 450 ps, because they also open the root gate, whose clock pin sits about 300 ps ahead of the registers (run bank-3). The top drives all of them straight from its steer and reset registers.

Every bank input enters through a port buffer that global placement puts near its pin. Hold repair at the bank's tree used to place its delay cells between the pin and that buffer (281 of 379 inputs), so the top's wire into a bank ended on an ``HB4xp67`` up to 10 um inside. The flow now fixes the net from each input pin to its buffer before the tree's repair, and the delay cells stand behind the buffer (run bank-9: 582 hold buffers at the tree against 543, hold met at +10.0 ps as before).

The bank's Liberty views give each input a slew limit of 320 ps, the cells' own. The model that ``write_timing_model`` writes has scalar setup and hold values and no limit on its inputs, so until run top-18 neither the top's repair nor sign-off looked at the slew at a bank's pins, and 985 of them were over 320 ps in run top-17, up to 1.48 ns. A bank input's setup and hold values assume a slew within that limit, and flat timing is the check that they hold.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - unit
     - content
   * - ``sq_steer``
     - two-entry input FIFOs for both load ports and store data, port registers for insert, commit and flush; hash; per-bank arbitration of the read port (loads and drain) and the write port (insert and data write); steer registers and the buses to the banks; the commit sequence counter
   * - ``sq_overflow``
     - 8 entries of address, mask, age, data and state in flops; two searches a cycle in Q3; insert write in t+5; data write, commit, free and flush in Q3 like a bank
   * - ``sq_merge``
     - per result port the merge of bank and overflow hits in Q6, the 8-entry result FIFO and the credit count behind ``ldq*_ready``
   * - ``sq_drain``
     - drain queue of 32 handles, 8 return slots taken in commit order, read issue and replay, the drain output register and the free request
   * - ``sq_regs``
     - AHB-Lite slave in the ``hclk`` domain, counters and error log in the ``core_clk`` domain, crossings through synchronizers and a request and acknowledge handshake

Size
~~~~

The statement of work estimated 14,000 cells for the top. The flow's synthesis gives 35,642 cells (run top-7), which are the eight bank instances and 35,634 standard cells, 7,146 of them flops. The planned size of the top is therefore 36,000 cells, 2.5 times the estimate. Runs top-3 to top-6 had 34,996 cells and 7,018 flops, before the drain registered the banks' results (128 flops, section Drain).

The flow flattens the top, so its report has no figure per unit. For the table below we synthesized the RTL of runs top-3 to top-6 a second time with each unit kept as a module of its own and the modules below it flattened into it. The run mirrors the flow's settings: Yosys with ``read_slang``, ``synth`` with the flow's ``-noabc`` and ``-extra-map`` arguments, ``dfflibmap`` and ``abc`` with the flow's speed script at 1,111 ps on the LVT and SLVT SS Liberty of the memory release, the synthesis don't-use list of the Makefile (so LVT only), and the bank as a black box from its Liberty view. ``stat`` then counts each module.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 59

   * - unit
     - cells
     - flops
     - largest groups of flops
   * - ``sq_steer``
     - 3,707
     - 1,008
     - steer registers that drive the bank buses 448, input FIFOs of the load and data ports 454, insert, commit and flush port registers 92
   * - ``sq_overflow``
     - 13,271
     - 2,434
     - entries 1,200, search pipelines of both load ports 564, insert records and response register 248, drain read and return register (``overflow_return_*``) 262, aligned update registers 104, pairwise entry order 56
   * - ``sq_merge``, both ports, with the result FIFOs
     - 6,152
     - 1,512
     - result FIFOs with their head registers 1,312, load records 120, merge select, credits and counters 80
   * - ``sq_drain``
     - 10,620
     - 1,671
     - return slots 1,096, drain queue 400, drain output register 135 (and its skid register, 135 more, since run top-9)
   * - ``sq_regs`` with its synchronizers
     - 1,993
     - 396
     - eight 32-bit counters 256
   * - core reset synchronizer
     - 3
     - 2
     -
   * - ``tobol_sq`` itself (ready and valid gating, event sums, error log select)
     - 82
     - 0
     -
   * - total
     - 35,828
     - 7,023
     -

Most of the flops hold stores and results. A store's address, mask and data take 121 bits, and the top keeps them in the eight overflow entries (1,112 flops), the eight drain return slots (1,096 with their handles and states), the two result FIFOs (1,312), the input FIFOs (454) and the steer registers (448), together 4,422 of the 7,023 flops. The overflow buffer and the drain also hold two thirds of the cells. In every cycle the overflow buffer is searched by two loads against all eight entries (address, mask and age, with the entries' pairwise order), and the drain takes results from eight banks and the overflow buffer into its slots and presents the oldest.

The hierarchical count is 35,828 standard cells and 7,023 flops against 34,988 and 7,018 in the flow's flat run of the same RTL, 840 cells (2.4%) and 5 flops more, because Yosys optimizes a flat design across the units' boundaries and a kept module only inside itself. The units' figures are therefore slightly high against the flat count. ABC's result for a unit also moves with changes elsewhere in the design. With the drain's result register (128 more flops), the drain came out at 10,935 cells and 1,799 flops, and the unchanged ``sq_steer`` at 4,424 cells instead of 3,707, so a unit's cell count holds to about 20% and its flop count exactly.

Arbitration
~~~~~~~~~~~

Each bank has one read port and one write port. For the read port the older of two loads wins, a load that lost in the previous cycle wins over one that did not, and the drain wins once it has waited 4 cycles. For the write port the insert always wins, because its response latency is fixed. When a data write loses, ``sti_ready`` is low in the next cycle, so no insert follows two cycles later and the data write wins within 2 cycles.

Drain
~~~~~

The drain queue takes each committed handle in commit order. Its head is issued into the next return slot when one is free, and slots are presented on the drain port strictly in order. A bank read returns in Q6 and is registered at the top, and in Q7 a result for the oldest slot goes straight into the drain output register. A slot whose read comes back as replay is issued again, ahead of new ones. A stale slot is dropped and counted as a protocol error. Each slot keeps the commit sequence number of its handle (the drain queue's head counts the commits, as the steer does), and a read that returns a live committed entry with another sequence number is stale too. This happens when a commit named a free entry that a later store took and committed before the read, and without the check that store would drain in the bad commit's place and again in its own. A commit takes only a live, uncommitted entry, so a second commit of a store leaves the entry's sequence number as it was, and the second slot reads stale. The overflow buffer answers a drain read from its flops two cycles after issue. A slot is free again when its store moves into the output register, about 7 cycles after its issue, so 8 slots still sustain one drain a cycle (the workload gives 5.0 transfers a cycle).

A skid register stands behind the drain output register. A slot's store leaves whenever the skid register is empty: into the output register when that is empty or transfers in the same cycle, else it stays in the skid register, which moves into the output register at the next transfer. The skid register takes every store that leaves its slot and marks it valid only when the output register is busy, so its data enable does not depend on ``drain_ready``. The output register's next contents and their valid are formed without the ready, which then selects between the cases with and without a transfer as the last gate before the output register's enable and the two valids. The slot decision therefore reads the skid register's state and never ``drain_ready``, and the port keeps its handshake, one transfer a cycle and its latency. This was changed after the RTL freeze, on the report of run top-8: ``drain_ready`` arrives from the south edge after its 500 ps budget, taken at the reference register (556 ps at the slow corner), and decided in the same cycle the slots' clock gate enables and registers 240 um away in the north strip, whose gates are clocked at 361 ps. Setup missed by 130.9 ps at the slow corner on 988 endpoints, and by 210 ps on the global routes before the early gated branches were delayed. With the skid register, ``drain_ready`` ends at the output register (135 flops with a data enable), the two valids and the free request. Two earlier forms missed after placement. In run top-9 the skid register's enable still waited for ``drain_ready``, and the placer spread its 122 flops between the slots and the port (-92 ps). In the next form synthesis moved the ready into the slot logic, so it crossed the strip twice through four cells (-269 ps). The ready now selects last on kept nets (``next_valid``, ``head_load``). The bench runs and the mutants were run again on the changed RTL.

The output register, the skid register and the ready's select logic stand together at the foot of the north strip above the drain ports, beside the slot logic, and the flow moves them there after global placement. ``drain_ready`` then crosses the bank rows once on M7 on its way in, and the output nets cross once on their way out, where the port budget of 445 ps leaves about 600 ps for the trip. Left to the placer, the output register and the skid register went south to the ports, 220 um from the slot logic that selects them, and placement missed by 168.6 ps (run top-10). Everything moved into the south strip met setup but left 8,692 global-route overflows in a strip 4.3 um tall (top-10). With the output register north but the skid register left in the south strip, the clock tree reached down to the strip for its leaves and came out about 30 ps later on average with a hundred late groups, and hold repair took twice top-8's buffers (run top-11). The move counts a cell as a port's own when it shares a net with a port and at most seven other cells, since before the tree and the repair ``core_clk`` and ``scan_en`` reach every flop straight from their ports. Counted as port nets, they had kept every register of the drain under the ports (runs top-14 and top-15, setup -51.7 ps after placement). Global placement also leaves some of its buffers over the bank rows, where legalization takes each to the nearest row, so a buffer whose nets lie in the north strip can end in the south strip. Such cells move to the middle of their nets' other pins, at the foot of the north strip or above. Logic that global placement leaves between the bank rows or in the side strips beside them moves the same way, whatever its nets, because an ``AO32`` of the drain's bank return select left in the east strip cost run top-15 -92 ps on its global routes. The moved cells then spread evenly over the drain ports' span and over rows of their own at 30% of the area, since set on one line they were packed to 80 to 90% and held every one of the 1,161 markers of top-15's detailed route.

The bank's result is registered before the slot decision because it arrives too late for it. In run top-6 it went straight from the bank's pins into the slot decision and missed setup at the slow corner on 1,146 endpoints of the drain, by up to 180 ps at the enable of a slot clock gate. On that path ``u_bank4`` is clocked at 295 ps and drives ``rr_drain`` 515 ps later, the transport to the drain takes 188 ps and the slot decision another 558 ps in ten cells, so the enable arrives at 1,556 ps. The gate sits above its branch of the tree and is clocked at 340 ps, 116 ps ahead of its slot registers, so with its 42 ps setup and the 33 ps uncertainty the enable was due at 1,376 ps. Clocking the slot registers freely with a data enable would keep the cycle timing, but it gains only about 125 ps of required time, and the enable's fanout to 122 multiplexers a slot costs about as much, while the slot state and the drain output register, 106 and 108 ps short, would still wait for the result. From the delays of the same run we estimate about 170 ps in hand from the banks to the register and about 400 ps at the gates' enables. The register adds 128 flops, which load every cycle without a gate.

Load credits
~~~~~~~~~~~~

Each result port has 8 credits. A query takes one at its transfer and the result gives it back at its transfer. ``ldq*_ready`` is high when a credit is left and the input FIFO has room, so a query transferred in cycle ``t`` can return its credit in ``t+7`` and be followed by a new query in ``t+8``. Eight credits keep one query a cycle flowing.

Clocks, resets and scan
-----------------------

``core_clk`` reaches the banks through a top trunk and each bank's own tree. The bank's root gate stops the whole bank when it is idle. The top's pipeline registers are gated by stage, and every macro port's clock is gated by its enable inside the ``sq_regfile`` wrapper.

Inside a bank the tree builder makes two trees below the root gate, one for the twelve macro port gates and one for the 3,884 registers, and balances the two with delay buffers. An ``ICGx1`` took 153 ps to drive a macro's clock pin (25 fF), which put three delay buffers ahead of every register and the registers at about 330 ps (run bank-3), so the flow upsizes the macros' port gates to ``ICGx4`` before the tree is built (59 ps). The registers are then clocked about 215 ps after the bank's clock pin and the macros at about 250 ps at the slow corner, with placement parasitics (run bank-5). The bank's Liberty views carry that latency, so the top's tree clocks the banks early by as much and its own registers with them. The banks hang on a trunk of their own, built after the tree builder has clocked the top's registers: a port buffer and the root in the north strip above the channel between the middle columns, one row buffer a row (the south row's at the middle crossing, reached down that channel) and one side buffer for each pair of banks (the south row's on the outer crossings). Delay buffers ahead of the root or of the main tree then bring the mean arrival at the banks' registers, through their views, within 12 ps of the top's. Clock wires are estimated with M5's resistance, since the tree is routed on M4 and above. The placement's estimate of a wire ignores the detours round the banks, so the tree is checked once more on a first global route, ahead of the flow's own. In run top-7 the overflow search's gated registers read 514 ps on the placement's estimate, 586 ps on the global routes and 584 ps in sign-off's extraction, against 445 ps for the free tree. A clock gate whose registers lie more than 25 ps after the top's mean moves to an earlier net of the free tree, and a late leaf below a gate to an earlier net of its gate's own tree. A move reaches at most 60 um, and a net takes moved groups up to seven loads. The earliest net of a gate's own tree is the gate's output, and the wrapper's ``ICGx1`` is too weak for leaf buffers moved there: in run top-26 the overflow buffer's entry 3 gate drove six of them over 70 um with 374 ps of slew at the slow corner, and its registers were clocked at 632 ps. The top's ECO rounds therefore give a gate whose output has a pin over 304 ps an ``ICGx4`` in place, ahead of their repair. The pass's estimate of 0.25 ps/um holds for a single short wire, but leaves hung 110 um away, twelve to a net, took 190 ps instead of 28 (run top-11). After the moves on the global routes the clock buffers are sized again but not split, since a split copy hangs on the same input net and delays every load there (hold -289 ps before repair in run top-13, -77 ps without the splits). The top's registers on ``core_clk`` lie four to one west of the middle of the tree builder's region (2,013 of 2,494 west of x = 345.7 um in run top-15), because the east strip holds only the core side of the registers. The builder holds each branch of its H-tree to 60% of its parent's sinks by default, so the eastern branches took sinks up to 200 um west of them, the long branch nets got repeaters, and 68 leaf groups came 27 to 68 ps late. We allow a branch 90% of its parent's sinks, which covers the worst split (423 of 481 in the west half of the east half). The tree then had 12 late groups, all moved, and a mean arrival of 460 ps instead of 484 ps.

The trunk is balanced on estimates, and its detailed routes are not. On run top-18's first global route the eight bank pins lay between 251 and 261 ps at the slow corner, and in sign-off's extraction of the routed top between 241 ps (``u_bank4``) and 329 ps (``u_bank2``), read in sta from the bank pins' launch paths. The north row's row buffer (``bank_clk_upper_1``, a ``BUFx16f``) drives both side lines over 330 um of routed wire, against about 204 um between its loads in a straight line, and its east side buffer sees 236 ps of slew and 79 ps of wire delay; that side buffer's own net runs 181 um for two leaves 102 um apart. The banks' registers then lie from 479 ps (``u_bank4``) to 607 ps (``u_bank2``), against a mean of 484 ps for the top's registers, which spread from 413 to 559 ps themselves. The flat tree's 100 ps therefore misses on two counts: 88 ps between the bank pins, and 146 ps among the top's own registers. The next trunk to try drives each side line from a buffer of its own, repeated where rows allow, and is balanced again on the detailed routes. It has not been built or measured (see the pending row ``clock_tree``).

Some of the drain's registers are clocked late on purpose. The bank read return comes from a bank's ``rr_valid`` through the return select tree, and the slot selection fans out to every slot and to the skid register, so both reach their registers late at the slow corner (up to 68 ps short after run top-23's route repair), while every path that these registers launch has over 450 ps to spare. The top's clock tree stage therefore delays their clocks right after the bank trunk is built. Each tree net that clocks read return registers (``bank_return_data``, ``bank_return_addr``, ``bank_return_mask``) or the skid register hands them to a chain placed at their centre, a ``BUFx4`` that drives the registers behind ``BUFx2`` stages, and every chain gains a stage a pass until its registers come 90 ps later at the slow corner on the placement's estimate (``CLOCK_SKEW_REGISTERS`` and ``CLOCK_SKEW_PS`` in the top's settings). In run top-25 that took five stages on each of 66 leaf nets, about 100 ps. The last stage is a ``BUFx4`` because a ``BUFx2`` driving a spread leaf gave 152 ps of slew at the registers in run top-24, and the tree's slew pass can size it up further. Placement, hold repair and the detailed route then all see the delay. The read return's sequence, status, slot and valid registers get none, since they launch the stale check into the slots' clock gate enables and the bypass. The slots' clock gates get none either, because they would move the clock of 976 registers, for which hold repair needed about 1,900 buffers, so their enable path is closed by upsizing in the ECO rounds.

Every flop except the reset synchronizers' is a scan flop (``SDFH``, whose output is inverted, so every link of a chain inverts). Chains are stitched by location after global placement and never mix clocks: two chains in each bank (1,942 flops each), and at the top three on ``core_clk`` and one on ``hclk``, on ``scan_in[19:16]`` and ``scan_out[19:16]``, while ``scan_in[15:0]`` and ``scan_out[15:0]`` go to the banks. A synchronizer's first stage always feeds its second stage on the chain, so that no chain ends on it. No lockup latch is needed, because every chain stays on one clock and its shift paths are repaired for hold. In both modes ``scan_en`` is held constant, so the flow times it free with a small budget only to build its buffer tree.

Each domain's reset is released through a two-stage synchronizer of non-scan flops with an asynchronous clear (``DFFASRHQNx1``), so the synchronized reset falls in the cycle that the pin falls. It gates every ready and valid output directly. The rest of the logic uses it synchronously, because ASAP7 has no scan flop with an asynchronous reset, and every clock gate is forced open during reset. A bank registers the reset once more, so a core reset must last 8 cycles. ``sq_regs`` has its own synchronizer of the core reset and answers core-domain registers with ``ERROR`` while it is asserted. An address phase that arrives while ``sq_regs`` is still held by its own synchronizer is recorded in a flop that only ``hresetn`` clears, ``hreadyout`` is held low for it, and it is answered with ``ERROR`` when the reset ends.

The wrappers are ``sq_regfile`` (the macro and its two port clock gates), ``sq_clock_gate`` (``ICGx1`` with ``scan_en`` as its test enable), ``sq_reset_sync`` and ``sq_sync`` (two-stage synchronizer for a level).

Wire model
----------

The flow repairs timing on its own estimate of the wires, and sign-off judges the extracted layout. On run bank-6's routed base, nets over 5 fF carried 12.5% more capacitance in sign-off's slow-corner extraction than in the flow's global-route estimate (one net in five sampled), and the worst path, at +11.6 ps in the flow, missed by 75.6 ps at sign-off. The flow therefore takes the platform's wire capacitances times 1.12 (``WIRE_CAPACITANCE_SCALE`` in the Makefile), and the bank repairs to 20 ps of setup margin and 15% of slew margin.

The scale belongs to this block's flow. The memory release keeps the kit's wire model, so that other units that build on the release do not inherit the scale. The flow runs on a platform of its own under ``build/flow_platform/asap7``, which links to every entry of the release except ``setRC.tcl``. In its place stands ``flow/lib/wire_model.tcl``, which issues each command of the release's ``setRC.tcl`` with every capacitance times the scale, rounded to six significant digits. The flow's stages, the top's layer parasitics, the bank views, the ECO rounds and the idle power check all read it there.

Floorplan
---------

Bank
~~~~

Synthesis at WAYS = 4 gives 22,764 cells a bank (3,885 flops, run bank-14) and 494 um2 of macro Liberty area. After the swap to scan flops the cells take 3,385 um2 by their outlines. The six macros take 613 um2 by their outlines (6.08 by 16.8 um each). Each macro input may need up to five hold buffers (the macros want 50 ps of hold at every corner), so we keep 227 um2 for 624 inputs, 4,225 um2 in all at the floorplan.

The clock tree, the repair buffers and both ECO stages add to that. Run bank-5 ended at 4,314 um2 of cells, taps and macros, 2.54% over the floorplan's figure, and at 55.34% in a core sized for the floorplan's figure alone (88.29 um). The core is therefore sized for the final area, with the growth of run bank-5 rounded up to 1.026:

.. code-block:: text

   side = sqrt(4225 x 1.026 / 0.54) = 89.60 um, rounded up to whole rows: 89.64 um (332 rows)

and the die adds a 0.54 um margin on each side for the outer rails, 90.72 um square (8,230 um2). The macros stand three along the west edge (mirrored, pins facing east) for depth 0 and three along the east edge (pins facing west) for depth 1, stacked from the south edge and flush with the core edge, so that the depth mux and the full-address compare sit between them. All 564 pins are on the north edge. The bank routes on M2 to M6, with M5 and M6 straps and its supply pins on M6.

The plan estimated 24,000 cells a bank. WAYS = 4 gives 22,764, 5% under. WAYS = 5 would come to about 26,000 cells but needs a third macro row (nine macros a bank, 72 in all), which the macro count of the specification (six a bank, 48 in all) rules out, so WAYS stays at 4.

Top
~~~

The die is sized from its strips and not from the banks alone. Four banks and three channels of at most 12 um fill the width between the west and east strips, and two banks, one channel, a north strip and a south strip fill the height. The banks come from the specification's 54% utilization (90.72 um square above) and the channels from its 12 um limit, snapped to the site and M5 grid (11.664 um) and to whole rows (11.88 um). The strips are sized by what must cross them:

.. code-block:: text

   height = south 4.86 + 2 x 90.72 + channel 11.88 + north 76.41 = 274.59 um
   width  = 2 x height                                          = 549.18 um
   west and east strips = (549.18 - 4 x 90.72 - 3 x 11.664) / 2 = 75.65 um (75.60 um on the site grid)
   die area = 549.18 x 274.59                                   = 150,799 um2

Runs top-1 to top-6 used the banks of the floorplan's own estimate (89.37 um) and a die of 543.78 x 271.89 um.

The banks obstruct M2 to M6, so every horizontal wire of the top runs in the north strip, the middle channel or the south strip, and only M7 (vertical) crosses a bank. Each bank has about 180 outputs of its own (result, order key and insert answer), which all run to the merge and steer logic in the north strip, and about 350 inputs that every bank shares.

The north strip is sized from the wires that cross a column cut. In the placement of run top-3 (north strip 34.29 um), 2,323 nets span the cut at the middle of the die (x = 230 um), and more than 2,000 span every cut between x = 180 and 330 um: the western banks' outputs, the shared inputs, and the top's own nets in the steer, overflow and merge logic. The global router's horizontal capacity outside the banks was about 40 tracks a micrometre (M2, M4 and M6 after its derating and the cells' pins: 23 tracks in a 0.57 um cell of the middle channel), so the strips and channel of that die, 51 um together, gave about 2,040 tracks at the cut, fewer than the nets. That route overflowed there (83,933 in all, run top-3). Allowing for detours round the banks' pins, the cut should use at most two thirds of its tracks:

.. code-block:: text

   strips and channel >= 2,323 / (2/3 x 40) = 87 um
   north strip        >= 87 - channel 11.88 - south 4.86 = 70.3 um, taken as 76 um (76.41 um in whole rows)

An earlier estimate, which counted only the western banks' outputs and the shared inputs (about 1,100 signals) and half of 62 tracks a micrometre, gave 34.29 um; the first trial with 22.4 um had already overflowed at the middle column.

The north strip carries these buses and ``sq_steer``, ``sq_overflow`` and ``sq_merge``, next to the load and store ports. The south strip holds only port buffers and repeaters, since the drain output register stands with the slot logic (section Drain), the west strip the commit and flush registers and the drain queue, and the east strip ``sq_regs`` with the AHB-Lite and scan ports. All banks stand in R0 with their pins on their north edge. The south row's pins face the middle channel and are reached over the north row on M7. The bank's LEF leaves out its M6 obstruction, because the global router takes the layer above a macro's full obstruction as blocked too (M7 resource 0.52 M with it, 1.56 M without), and the top blocks M6 over each bank with a routing blockage instead. The top routes on M1 to M7, and M8 and M9 carry only power. No cell stands in the channels between the banks, because a cell there can reach anything only along the channel, across a bank: in run top-4 the placer had put 5,693 cells in the channels between the columns, and in run top-5, with placement blockages there, 4,833 in the channel between the rows, and the global route overflowed round them both times. The placement rows between the bank columns are therefore cut away.

The channel between the rows keeps its rows from the array's west edge to its east edge, but only for repeaters. Every input of a south bank comes from the north strip, over a north bank on M7, and ends at a pin on the south bank's north edge, in that channel. With no row on the way, the repeaters of those wires stood in the north strip or at the crossings, about 200 um apart, and the inputs ``ld0_age`` and ``dw_data`` of the south row missed setup by up to 140 ps and ``scan_out[9]`` by 196 ps (run top-6). A placement blockage keeps global placement out of the channel, and the hook after it removes the blockage, so that the resizer's repeaters, the clock tree and the bank trunk (whose row and side buffers for the south row stand there) are the only cells legalized into it.

The south row's outputs cross the channel the other way. A south bank's read return (``rr_data``, ``rr_addr``, ``rr_mask``) leaves its pin on the channel side and runs over the north bank on M7 to the merge in the north strip, 130 to 215 um of wire behind the bank's own port buffer, which reached up to 364 ps of slew at SS against the cells' 320 ps on the routed top (record top-20, trial 5). The resizer puts its buffer for such a net halfway, over the north bank, where no row is, and the legalizer then takes the buffer 20 to 45 um away into the north strip. The top's ECO rounds on the routed top therefore put a ``BUFx12f`` in the channel beside the bank's pin for each bank output over 304 ps, so that it drives the whole wire (16 nets in record top-21: 53 to 187 ps on the buffer's side once routed, on the flow's extraction).

In the functional mode ``scan_en`` is low, so the chains' last flops carry functional state and no tester samples ``scan_out``. Its setup check is therefore taken out of the functional mode, with that reason in the SDC, and its hold check stays. The shift mode keeps the outputs' budget.

Power grid
~~~~~~~~~~

Each bank has M1 and M2 rails, M5 and M6 straps 5.4 um apart and its supply pins on M6, with M5 straps 1.8 um apart over the register files' M4 supply bars. The top has M1 and M2 rails in its strips and in the channel between the bank rows, M7 straps 5.4 um apart for each rail that cross the banks' M6 pins, and M8 and M9 straps 1.8 um wide and 12.5 um apart for each rail. The bumps are on M9, 37.5 um apart for each rail, so each lands on every third M9 strap of its rail, and the VSS array is moved 18.75 um north of the VDD array. Until run top-17 the mesh was 1.6 um every 25 um with bumps 50 um apart, and all eight banks' current (165 mW of 193 mW) reached the rows between the banks over the M7 straps, so the static drop on VSS was 2.75% against the top's 2.0%. We derived the mesh and the pitch from an IR analysis of run top-17's routed top with its grid built again, in OpenROAD's solver with sign-off's layer resistances, power and sources:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps of a rail
     - bump pitch
     - drop on VDD
     - drop on VSS
   * - 1.6 um every 25 um
     - 50 um
     - 2.00% (sign-off)
     - 2.75% (sign-off)
   * - 1.8 um every 12.5 um
     - 50 um
     - 1.63%
     - 1.99%
   * - 1.8 um every 10 um
     - 40 um
     - 1.25%
     - 1.88%
   * - 1.8 um every 12.5 um
     - 37.5 um
     - 1.45%
     - 1.77%

The worst VSS drop stays on the first row of the channel above the south banks, among the repeaters at the pins of ``u_bank5``. Halving the resistance of the cuts from the rails up to M7 takes the 12.5 um mesh with 50 um bumps from 1.99% to 1.59%, halving that of M8, M9 and their cuts to 1.69%, and halving that of M7 only to 1.96%, so what is left sits in the rails' via stacks and in the spread from each bump. Sign-off measured 1.44% on VDD and 1.48% on VSS on run top-18, the first routed top with this grid. A bump's 16 um pad touches its strap at three points 6 um apart, which sign-off takes as the supply's sources.

The top's grid drops the via stacks from its rails to M7 within a halo round each bank, so that no stack lands on a bank's own M6. The halo must stay under the rows' own distance from a bank (1.08 um beside it, 0.81 um above and below it), or the first row beside a bank loses every stack over the bank's width. With a halo of 1 um, the first row above the north banks and the short rows at the channel crossings reached no M7 strap, and VDD dropped 18.1% and VSS 7.5% (run top-6). The halo is now 0.5 um. The stacks from M2 to M7 and from M6 to M7 use a cut pitch of 0.08 um, because pdngen's own arrays put the V6 cuts 34 nm apart where the deck wants 45 nm (51,759 markers in run top-6).

The specification splits the static drop into 1.0% in a bank and 2.0% at the top, 3% for each rail in all. With the 0.5 um halo, run top-7 dropped 2.42% on VDD and 2.57% on VSS at the top, the worst under the densest logic on the row above the north banks and in the channel between the rows, and run bank-6 0.31% and 0.33% in a bank, 2.73% and 2.90% in sum. If the top's drop grew with the square of the bump pitch, 45 um instead of 50 would bring 2.57% to 2.1% and 43 um to 1.9%. The voltage map of run top-7 showed otherwise: the mean drop was 0.13%, and each worst point lay on a rail halfway between two stacks of its net, 5.4 um from each, under a cluster of repair buffers (VDD at x = 230.9 um between stacks at 224.64 and 235.44 um). The drop there is in the 18 nm rails, and it grows with the square of the stacks' distance, so the M7 straps, and with them the stacks, now stand 5.4 um apart for each rail, and the bump pitch stays at 50 um.

