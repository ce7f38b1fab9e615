Models
======

The slot, credit and reorder protocol of the crossbar is checked by two Murphi models before its RTL, and the slot counts come from a cycle model of the same loop in SystemVerilog. All three sit in ``model/`` and are run by the make include ``model/model.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - build folder
   * - ``make model``
     - both Murphi models (generated with rumur, compiled with ``cc -O2 -mcx16``, 4 threads, 300 s limit)
     - ``build/model``
   * - ``make model-mutants``
     - every seeded fault of both models, each of which must be reported
     - ``build/model/mutants``
   * - ``make model-sizing``
     - the slot sizing model under Verilator, 200,000 cycles
     - ``build/model/sizing``

A Murphi run passes only when the verifier ends within the limit and reports no error. A time-out, a crash or a missing summary fails the target. The run times below are from ``make model`` with 4 threads on a shared machine.

Slot sizing
-----------

``model/sizing/xbar_sizing.sv`` follows the pipeline of the Interface specification cycle by cycle, with every register loaded at the end of its cycle. A beat issued in cycle 1 spends its credit in that cycle, is written into its slot at the end of cycle 2, can be granted in cycle 3, is finished at the end of cycle 4, leaves the slot for the return lane at the end of cycle 5 and is in the hub's take register at the end of cycle 6. The credit counter is incremented at the end of cycle 7, so the first issue that can use the credit again is in cycle 8, a loop of 7 cycles. An uncontended read accepted at the end of cycle 0 has its first beat on the pins in cycle 8 in the model, as specified.

The model contains the six port stations (issue of one beat a cycle in order, a read burst on consecutive cycles, head-of-line blocking when the beat's bank has no dedicated credit and its partition no shared credit, a reorder buffer of 128 beats, a tag queue of 32 transfers), the hub lanes, the slots with their per-bank and per-port queues, the arbiters (weights 1, one grant a bank a cycle), the return lanes (loaded when empty or taken in the same cycle) and the round-robin take of one lane per port a cycle. Requesters offer a transfer in every cycle at uniform random addresses and ``P_rsp_ready`` is held high. A beat is counted when it is issued, over 200,000 cycles after 4,000 cycles of warm-up.

.. list-table:: Slowest port, beats per cycle (run ``make model-sizing``, seed 1)
   :header-rows: 1

   * - dedicated
     - shared
     - slots per partition
     - 8-beat reads
     - 8-beat writes
     - 8-beat mix
     - single beats
     - lengths 1 to 8
   * - 2
     - 0
     - 48
     - 0.9985
     - 0.9985
     - 0.9984
     - 0.8773
     - 0.9698
   * - 2
     - 1
     - 54
     - 0.9997
     - 0.9997
     - 0.9997
     - 0.9777
     - 0.9968
   * - 2
     - 2
     - 60
     - 1.0000
     - 1.0000
     - 1.0000
     - 0.9963
     - 0.9997
   * - 2
     - 3
     - 66
     - 1.0000
     - 1.0000
     - 1.0000
     - 0.9994
     - 1.0000
   * - 2
     - 4
     - 72
     - 1.0000
     - 1.0000
     - 1.0000
     - 0.9999
     - 1.0000
   * - 3
     - 0
     - 72
     - 1.0000
     - 1.0000
     - 1.0000
     - 0.9828
     - 0.9979
   * - 3
     - 1
     - 78
     - 1.0000
     - 1.0000
     - 1.0000
     - 0.9979
     - 0.9998
   * - 3
     - 2
     - 84
     - 1.0000
     - 1.0000
     - 1.0000
     - 0.9997
     - 1.0000

The mix and the two last workloads choose read or write with equal weight for every transfer. Slots per partition are 4 banks x 6 ports x dedicated + 6 ports x shared. A second run with seed 7 agreed with this table within 0.0003, except for single beats with no shared slot (0.8758).

Single-beat transfers at random banks are the hard case, because consecutive beats of a port can meet at one bank, while a burst moves through eight different banks. The target of 0.9966 beats a cycle (17.0 GB/s) is met first with two dedicated and three shared slots (66 slots per partition). Two shared slots give 0.9963 and miss it. Three dedicated slots with one shared slot meet it at 78 slots, with less margin.

The margin of the chosen counts was measured by making the credit loop longer, as an added station on the return path would.

.. list-table:: Slowest port over all five workloads, longer credit loop
   :header-rows: 1

   * - dedicated
     - shared
     - loop 7 cycles
     - loop 8 cycles
     - loop 9 cycles
   * - 2
     - 1
     - 0.9777
     - 0.9658
     - 0.9502
   * - 2
     - 2
     - 0.9963
     - 0.9933
     - 0.9896
   * - 2
     - 3
     - 0.9994
     - 0.9990
     - 0.9981
   * - 3
     - 1
     - 0.9979
     - 0.9967
     - 0.9944

One port alone, with single-beat reads at random banks and no other traffic, moves 0.9920 beats a cycle with two dedicated slots and one shared slot, and 1.0000 with three shared slots. The counts of two dedicated and three shared slots are therefore used. A port can then hold up to five beats waiting at one bank, so one port can take up to about 5 grants in 7 cycles of a bank, whatever its weight.

Message model
-------------

``model/xbar_messages.m`` contains the port stations, the slots, the bank arbiters, the return lanes and the reorder buffers as separate units that take one message at a time in any order. The messages are issue (with the slot write), grant (with the SRAM access and the finished state), return lane, take (with the credit release and the reorder write) and drain. A message that its receiver does not expect stops the check with an error, for example a beat with no free slot of its kind, a grant of a slot that holds no waiting beat, a credit released above its slot count or a reorder write into an entry that is not waiting for one.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - ports
     - 2
   * - partitions, banks
     - 1 partition of 2 banks, one word each
   * - slots per port
     - 1 dedicated per bank, 1 shared
   * - beats in flight
     - port 0 up to 3 (reorder buffer of 3 entries), port 1 one beat, to bank 0 only
   * - write data
     - one bit, inverted at every write of port 0
   * - states, run time
     - 968,592 states, 23 s

The checks are the following:

- credits of each kind plus occupied slots plus beats on the way back equal the slot count, for every port and bank;
- waiting reorder entries equal the beats in flight, and entries outside the buffer's window are empty;
- a slot receives a beat only when free, and a reorder entry is written once;
- the arbiter serves the oldest waiting beat of the granted port at that bank;
- a read of port 0 returns the last value that port 0 wrote to that word, unless port 1 wrote the word since;
- every port can always reach a state with its reorder buffer empty (Murphi liveness, checked from every reachable state).

Pipeline model
--------------

``model/xbar_pipeline.m`` fires one rule for each clock cycle and holds every register of the pipeline: the burst split, credits, reorder valid bits and tag queue of the stations, the hub lanes, the slots with their per-bank and per-port queues, the deficits and pointers of the arbiters, the SRAM access register, the return lanes and take registers, the reorder RAM read register and the output FIFO. Each cycle the inputs choose a transfer for each port, ``P_rsp_ready`` of port 0, and whether the hub refuses a take of port 0. A refused take stands for a cycle in which the hub serves the port from one of the other three partitions. The only stalls are those of the specification: the issue waits for a credit, a free reorder entry or a tag queue entry, the output FIFO waits for ``P_rsp_ready``, and a return lane waits for its take.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - ports, banks, slots
     - as in the message model
   * - port 0
     - single reads at bank 0, 2-beat read bursts from bank 0, writes at bank 0 with and without a completion; reorder buffer of 3 entries; ``P_rsp_ready`` and take refusal free
   * - port 1
     - single writes at bank 0, one beat in flight, ``P_rsp_ready`` high
   * - tag queue, output FIFO
     - 2 transfers, 3 entries
   * - states, run time
     - 1,771,686 states, 186 s

The checks are those of the message model except the liveness property and the two invariants on reorder entries, plus the following: the output FIFO never overflows and takes at most one write a cycle, and the reorder write finds its entry allocated and not yet valid. A state from which no input leads anywhere else is reported as a deadlock.

Rules of the design
-------------------

Writing the models required the following rules, which the RTL must follow:

- The station spends a dedicated credit of the beat's bank if it has one and a shared credit of the partition otherwise. The beat carries the kind to the slot and back to the station.
- A slot is freed when its beat is loaded into the return lane, at the end of cycle 5. Its credit returns at the end of cycle 7, so a credit never names a slot that is still occupied. A slot freed in a cycle is not written in that cycle.
- Each bank keeps for every port a queue of slot numbers in issue order, of depth ``SLOTS_DEDICATED + SLOTS_SHARED``, and the arbiter grants the head of the granted port's queue.
- The return lane is loaded only when it is empty or taken in the same cycle. The choice of the oldest finished slot serves latency only. The message model lets any finished slot go first and still passes, because the reorder buffer restores request order.
- One reorder entry leaves the buffer a cycle, by a reorder RAM read when its valid bit is set or by a bypass when the take of that cycle carries the head entry.
- The head bypasses only when no reorder RAM read was started in the previous cycle, because that read's data enters the output FIFO in the same cycle.
- An entry leaves the buffer only when the FIFO count at the start of the cycle, plus one for a RAM read in flight, plus one, is at most three. ``P_rsp_ready`` then needs no path to the reorder buffer, and three entries still sustain a beat a cycle.
- A write beat with ``len`` other than 0 holds a reorder entry and a tag queue entry and leaves the buffer without a FIFO write. A tag queue entry is freed when the last beat of its transfer leaves the buffer.

Results
-------

Neither model reports an error on the design as described, so no counterexample on the design itself was found. Eleven seeded faults (``make model-mutants``) were each reported, as listed below.

.. list-table::
   :header-rows: 1

   * - model
     - seeded fault
     - reported as
   * - messages
     - arbiter serves the newer of two queued beats
     - beats of one port served out of issue order at a bank
   * - messages
     - shared credit returned as a dedicated one
     - invariant on dedicated credits
   * - messages
     - take writes the next reorder entry
     - reorder entry written twice or never allocated
   * - messages
     - issue without a credit
     - beat arrives with no free slot of its kind
   * - messages
     - drain only when the reorder buffer is full
     - liveness: every port can drain
   * - messages
     - SRAM write dropped
     - read returns a value other than its own port's last write
   * - pipeline
     - arbiter serves the newer of two queued beats
     - beats of one port served out of issue order at a bank
   * - pipeline
     - return lane not cleared when taken
     - invariant on dedicated credits
   * - pipeline
     - bypass while a reorder RAM read delivers
     - two writes into the output FIFO in one cycle
   * - pipeline
     - return lane reloaded while not taken
     - invariant on dedicated credits
   * - pipeline
     - FIFO room ignores the RAM read in flight
     - output FIFO overflow

The following checks have not yet been seen to fail on a bad input:

- in both models, the errors on a reorder entry allocated twice, a bank queue overflow, a grant of a slot with no waiting beat and a credit released above its slot count (the credit invariants fire first), and the invariant on shared credits;
- in the message model, the two invariants on reorder entries;
- in the pipeline model, the data check and the error on a beat with no free slot.

The faults give the testbench its targets:

- Ordering at a bank: one port writes a word, then reads it, while the other five ports keep that bank busy. The read must return the new data.
- Credit kinds: one port sends three or more beats to one bank while it is contended, so that the shared slot is used, and then single beats to the other banks of that partition.
- Bypass against a RAM read: ``P_rsp_ready`` low for a few cycles with reads in flight, then high, while further reads return out of order from two partitions. Every beat must come back once, in order.
- Output FIFO room: ``P_rsp_ready`` toggled every cycle under a full read stream.

What the models leave out
-------------------------

- Core reset. An atomic reset rule made the liveness check pass trivially, because every state could reach the reset state, and was removed. The stretched reset with equal-depth pipelines is tested in the testbench only.
- Weights other than 1, and more than two ports. Each deficit is 0 or 1.
- More than one partition. The pipeline model stands in the other partitions by refused takes of port 0, and the message model has none.
- The input skid buffer and ``P_req_ready``. The next transfer enters the burst split in the cycle that the split empties, when the tag queue has room.
- Data beyond one bit, tags, ``P_rsp_last`` and the contents of the output FIFO. Read data are compared at the bank, and the path back is checked by the reorder entry that each beat carries.
- Port 1 is reduced to one beat in flight at bank 0, and only port 0 is checked for data.
- In the message model, the hub lane and the take register are single steps, because they keep order and never stall.
- The pipeline model has no liveness property. With it, the check ran past five minutes. It reports only states from which no input leads anywhere else, so a livelock in the pipeline would go unseen.
