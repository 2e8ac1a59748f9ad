Tobol-SQ protocol models
========================

The ordering rules of the store queue are checked in two Murphi models under ``model/``, before the bank RTL exists. ``sq_messages.m`` checks the messages that the core and the queue exchange, and ``sq_pipeline.m`` checks the bank pipeline cycle by cycle as the design plan (Tobol-SQ design plan, Pipeline) lays it out. Both are explicit-state models checked by rumur. ``make model`` generates, compiles (``-O2 -mcx16``) and runs them, and fails when rumur is missing, when compilation fails, when a model reports an error, or when a run takes more than 300 s. ``make model-faults`` runs a broken variant of each model (``tests/cases/model_*.patch``) and passes only when each one stops with a trace of the property named in its ``.expect`` file. Neither target is part of CI.

Idle fields are set to undefined (a free entry keeps only its valid and generation bits, an empty pipeline register only its valid bit), so that states which differ only in dead values are counted once.

Message model
-------------

The core side issues instructions into a reorder buffer, inserts stores in any order, retries a ``FULL`` store, sends data writes, commits in program order, flushes any suffix of the buffer (including all of it), and sends loads of any mask at any age in the buffer that is not a store. Requests travel in transfer order. The insert has two steps, the bank decision and the response with the overflow write, and any other request can be applied between them. The queue side keeps entries with generation bits, the commit sequence, the drain queue, the drain output register and the flush walk. A request that names something the queue does not expect is an assertion failure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - model
     - design
   * - ways, sets, overflow entries
     - 1, 1, 1
     - 4, 16 per bank, 8
   * - stores in flight
     - 2
     - 520
   * - age modulus, reorder buffer
     - 4, 2
     - 1024, 512
   * - commit sequence modulus
     - 4
     - 128
   * - drain queue
     - 2
     - 32
   * - requests in transfer, loads in flight
     - 1, 1
     - 
   * - masks
     - 2 bytes
     - 8 bytes

Ages are kept relative to the oldest instruction and sequence numbers relative to the next one. The queue compares both modulo, so this shift loses no case and removes a factor of the modulus from the state count.

Properties:

- Ownership. No store has two live entries, every handle that the core holds names a live entry of that store, and a data write or commit that lands is from the entry's own store.
- Data. A load result equals the one computed from program order and commit order over the stores in the queue at that instant: the youngest older overlapping store, with ``FORWARD``, ``PARTIAL`` or ``NODATA`` by its mask and data, else ``NOMATCH``. The queue's own result uses only what the entries hold (committed bit, sequence and age compared modulo).
- Flush. Every entry and every insert in flight is killed exactly when the core's flush removed its store.
- Order. Stores leave on the drain port in commit order, each once, with their own data and mask.
- Deadlock. From every state a state with no committed store left is reachable, and no state is stuck.

Cover points confirm that ``PARTIAL``, ``FULL``, ``FLUSHED``, forwarding from a committed store, and a kill at the far end of the flush window (distance equal to the buffer size) are reached.

Pipeline model
--------------

One rule is one clock cycle. The environment may transfer in each cycle an insert (to set 0, which holds the loads' address, or to set 1), a data write, a commit or a flush, and a load. Each request moves through Q1, Q2 and Q3, where every change is computed from the state of that cycle and applied at its end. Q4 carries the macro read and write, and t+5 the overflow write and the insert response. The model holds the entry flops, the generation bits, the filter counters, the macro's data words, the walk, the drain queue with one return slot and the output register, and the free request that follows a drain transfer. Stalls and bypasses are only those the plan states: the data write loses the write port to an insert in Q1 and ``sti_ready`` is low in the next cycle, and a drain read that finds the data not valid in Q3 is issued again.

Sizes: one bank of 2 sets of 1 way, 1 overflow entry, 2 stores, 2 filter counters, a walk over 2 sets, a drain queue of 2. A flush kills every uncommitted store, so age comparison is left to the message model and only timing is checked here.

Properties:

- A load's merge of its bank hit and its overflow hit equals the youngest of both taken in its Q3 cycle.
- A macro word is never read and written on the same edge.
- Each filter counter is at least the number of valid entries with its index, and a killed way is freed in the same cycle that its count is removed.
- The insert response is ``FLUSHED`` exactly when the insert transferred in the flush's cycle or in one of the two cycles before, and every entry that the flush kills belongs to a store that the core flushed.
- A data write that lands does so on its own store's entry, and a dropped one belongs to a flushed store.
- The drain never takes an entry that is not committed, and sends the data that the store's data write gave.
- Stores drain in commit order. No state is stuck.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 36

   * - run
     - states
     - time
     - result
   * - ``sq_messages``, 2 ways, 3 stores, ages modulo 8, 2 requests
     - over 113,000,000
     - 600 s
     - stopped, model cut down
   * - the same with ages and sequences shifted
     - over 54,000,000
     - 300 s
     - stopped
   * - the same with ages modulo 4 (one run with stores as a scalarset)
     - over 50,000,000
     - 300 s
     - stopped
   * - ``sq_messages``, 1 way, 2 stores, 2 requests
     - 8,854,356
     - 126 s
     - no error, but ``FULL`` unreachable
   * - ``sq_messages``, 1 way, 2 stores, 1 request, a killed store's slot reused before the walk
     - 13,013,760
     - 206 s
     - no error
   * - ``sq_pipeline`` with loads every cycle, ``drain_ready`` free, commit and flush together
     - over 8,400,000
     - 300 s
     - stopped, model cut down
   * - ``sq_pipeline`` with the deadlock liveness proof
     - 8,589,957
     - over 240 s
     - liveness proof stopped, dropped
   * - ``sq_pipeline``
     - 8,589,957
     - 122 s
     - no error

Each run used 4 threads. The read gate of rule 1 below was in the pipeline model from its first complete run, after the case was worked by hand. The variant without it is the fault case ``model_pipeline_ungated_read`` and gives the counterexample. The five fault cases each stop within a second.

What the models leave out
-------------------------

- More than one way per set in the message model, and more than two stores in either model. Two ways and three stores did not finish in five minutes.
- Requests that overtake each other in the message model. They travel in transfer order, and the data write's bounded wait for the write port is checked only in the pipeline model.
- Flushes that keep part of the reorder buffer, in the pipeline model, and a flush in the same cycle as a commit (one commit or flush per cycle there).
- Two loads in flight, two data writes in flight and ``drain_ready`` held low, in the pipeline model. The drain there has one return slot, and the return buffer's ordering of eight slots is not modelled.
- Deadlock in the pipeline model beyond stuck states. The liveness proof did not finish, and the message model covers it.
- Partial-tag aliases, ``RETRY``, parity, the filter index hash, read-port arbitration and credits.

Rules found and decided
-----------------------

These are rules the models needed or found. Each belongs in the interface document or the design plan as noted.

#. A load or drain whose Q3 falls in the cycle in which a data write to the same bank entry is applied reads that entry's macro word on the edge that writes it. The design plan (Pipeline) says that a macro is never read and written at the same word on one edge, and this holds only for loads that see the change. Rule: in Q4 the bank gates the macro read when the write port writes the same word on that edge. The load saw the data as not valid in Q3, so it answers ``NODATA``, and a drain replays as it already does. Counterexample: two inserts fill set 0 and the overflow, and then the first store's data write and a load of its bytes transfer in one cycle. Both reach Q3 together and the load reads word 0 at the end of its Q4, when the data write is written. (Design plan, Pipeline and Set search.)
#. Because of rule 1, a load that meets a data write to its selected entry in the same Q3 cycle gets ``NODATA`` even when that entry is only a partial-tag alias, where ``NOMATCH`` or ``RETRY`` would otherwise be given. (Interface, Load query.)
#. The flush acts in its own Q3 cycle. In that cycle the insert in Q3 is not allocated, and the inserts in the return register (t+4) and at the overflow write (t+5) are marked flushed if they are younger. The port register, Q1 and Q2 then hold inserts that transferred after the flush and are not compared. Comparing them kills an insert that transferred after the flush. Counterexample: an insert, a flush in the next cycle, and an insert in the cycle after. The second insert is in Q2 when the flush reaches Q3, and gets ``FLUSHED``. (Design plan, Flush and walk.)
#. An insert that transferred one or two cycles before the flush has already taken its way when the flush reaches Q3. Its entry is killed by the age compare like any other and freed by the walk, its response is ``FLUSHED``, and its overflow write (if any) is not done. (Design plan, Flush and walk.)
#. A killed overflow entry is freed, and its generation bit toggled, at the end of the flush's Q3 cycle, because the overflow buffer has no filter count to remove. (Design plan, Top.)
#. An insert whose transfer came three or more cycles before a flush that kills it still gets ``ACCEPTED``. The core must not use that handle for a data write or a commit. (Interface, Flush.)
#. The core sends no data write for a store after the transfer of the flush that kills it. With one generation bit a stale data write is dropped only while its way has been freed at most once since the handle was given. A data write that transfers in or before the flush's cycle is applied within 5 cycles, before the way can be freed and taken twice. The models assume this rule and do not vary it. (Interface, Store data.)
#. The flush kill distance is 1 to 512 inclusive. With 511, a flush at the age before the oldest instruction of a full reorder buffer leaves the youngest store alive. Counterexample at the model's size: a buffer of two instructions with a store at the younger position, and a flush at the age before the older one. (Interface, Terms, already stated.)
#. The commit sequence must order every committed store that still holds an entry. That is the drain queue (32), the return slots (8), the output register and its skid register (2) and the stores whose free has not yet reached Q3 (drain transfers in the 3 cycles before), 45 in all, within the 63 that a 7-bit sequence orders. The design plan (Entry state in flops) counts them the same way. Counterexample with too small a sequence: two committed stores to the same byte wait to drain and a younger load gets ``NOMATCH`` instead of the later store's bytes. (Design plan, Entry state in flops.)
#. A commit takes its drain-queue place at its transfer, so ``commit_ready`` counts commits still in flight. A handle is issued to the drain no earlier than the cycle after its commit's transfer, so that the drain's Q3 follows the commit's Q3 and never finds the entry uncommitted. (Design plan, Drain.)
#. The overflow write at t+5 and a free of the overflow entry in the same cycle do not meet: the write sees the entry as taken and the insert gets ``FULL``. Likewise a bank insert whose Q3 is the walk's or a free's cycle for its way sees the set as full. (Design plan, Pipeline.)
#. A bank store is visible to loads that transfer one cycle or more after its insert, and an overflow store three cycles or more after it, both before the ``sth_valid`` cycle (t+6). This agrees with the interface rule. (Interface, Store insert.)

Testbench cases
---------------

Each counterexample above, as a directed case:

- Insert a store to a bank, wait for its response, then send its data write and a load of its bytes in one cycle: the load gets ``NODATA`` with no unknown bits, and a load 3 cycles later gets ``FORWARD``.
- The same with the drain: commit the store first, then its data write, and check the drained data.
- Insert, flush one cycle later at an age older than the store, insert again one cycle after the flush: the first response is ``FLUSHED`` and the second ``ACCEPTED``, and a later load sees only the second store.
- Flush in each of the 6 cycles after an insert to a full set: ``FLUSHED`` for the first three, ``ACCEPTED`` then killed for the rest, and no overflow entry is lost.
- Fill the reorder buffer (512 in flight) with a store at the youngest age, flush at the age before the oldest, then load that address: ``NOMATCH``.
- Two committed stores to the same bytes held by ``drain_ready`` low, with 44 committed stores waiting, then a younger load: it gets the bytes of the later committed store.
- Fill a set, insert one more store (to the overflow), and load its address in every cycle from the insert to the response: the result changes once from the bank store to the overflow store and never back.
