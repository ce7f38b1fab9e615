Interface
=========

The crossbar connects six requesters to a 64 KiB staging buffer of 16 single-port banks of 256 words of 128 bits. Each requester has a request channel and a return channel, both valid/ready. A read burst of up to eight beats is one request transfer. A write is one request transfer for each beat. Every read beat and one completion for each write burst come back on the return channel in request order. Weights for the bank arbiters are set over APB, on a clock of their own, where a status register also shows which ports are idle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.066 GHz (0.938 ns)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``apb_pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - APB reset, active low, asynchronous at the pin

Both resets are synchronized inside the crossbar before they act, so each clock must run while its reset is low. A reset is a low level that spans at least one rising edge of its clock. Either clock may stop while its reset is high. The logic on it then waits and loses nothing: the other side meets it only through the weight load's handshake and the ``STATUS`` synchronizers, which wait for it, and traffic, the weight load and ``STATUS`` go on when the clock runs again. The bound on the weight load (section APB registers) then counts from the restart.

Requester ports
---------------

Each requester has the ports below, where ``P`` is its prefix. Every input is sampled by a flip-flop at the pins, and every output is driven by one.

.. list-table::
   :header-rows: 1

   * - index
     - prefix
     - requester
   * - 0
     - ``host_``
     - host DMA
   * - 1
     - ``cpu_``
     - CPU cluster
   * - 2
     - ``nand0_``
     - NAND channel group 0
   * - 3
     - ``nand1_``
     - NAND channel group 1
   * - 4
     - ``ldpc_``
     - LDPC engine
   * - 5
     - ``dram_``
     - DRAM buffer controller

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``P_req_valid``
     - in
     - 1
     - request transfer valid
   * - ``P_req_ready``
     - out
     - 1
     - request transfer accepted when both are high at a rising edge of ``clk``
   * - ``P_req_hdr``
     - in
     - 24
     - header, see below
   * - ``P_req_data``
     - in
     - 128
     - write data, ignored for a read
   * - ``P_rsp_valid``
     - out
     - 1
     - return transfer valid
   * - ``P_rsp_ready``
     - in
     - 1
     - return transfer taken when both are high at a rising edge of ``clk``
   * - ``P_rsp_data``
     - out
     - 128
     - read data, undefined for a completion
   * - ``P_rsp_tag``
     - out
     - 8
     - tag of the request transfer
   * - ``P_rsp_write``
     - out
     - 1
     - 1 for a write completion, 0 for a read beat
   * - ``P_rsp_last``
     - out
     - 1
     - last beat of a read burst, and 1 on every completion

Handshake
~~~~~~~~~

A transfer happens at a rising edge of ``clk`` at which valid and ready are both high. A source must not wait for ready before it raises valid, and once it has raised valid it holds valid and the payload unchanged until the transfer. The crossbar keeps to the same rule on the return channel. ``P_req_ready`` may fall without a transfer, for example while the port's reorder buffer or tag queue is full.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 23:16
     - ``tag``
     - returned with every response to this transfer
   * - 15:4
     - ``addr``
     - beat address, 4096 beats of 16 bytes
   * - 3:1
     - ``len``
     - read: number of beats less one; write: beats of the burst still to follow
   * - 0
     - ``write``
     - 1 for a write beat, 0 for a read burst

A read burst is one transfer. It reads ``len + 1`` beats at ``addr``, ``addr + 1`` and so on, modulo 4096, so a burst that starts near 4095 wraps to 0.

A write burst of ``n`` beats is ``n`` transfers, one a beat. Each carries its own header, whose ``addr`` is that beat's address and whose ``len`` counts down from ``n - 1`` to 0. The crossbar writes each beat as it comes and keeps no framing state. A read may come between two beats of a write burst. It is answered in order with the port's other transfers, and the burst stays open, for ``IDLE``, until its transfer with ``len = 0``. A write transfer with ``len = 0`` gets one completion. A write transfer with any other ``len`` gets no response of its own.

Responses
~~~~~~~~~

A port returns, in the order in which it accepted its request transfers:

- for each read transfer, ``len + 1`` beats with the transfer's tag, ``P_rsp_write`` low, and ``P_rsp_last`` high on the last beat only;
- for each write transfer with ``len = 0``, one completion with that transfer's tag and ``P_rsp_write`` and ``P_rsp_last`` high.

A completion is returned only after every earlier write beat of the same port has been written to its bank. ``P_rsp_ready`` stalls only its own port.

A port holds at most 32 request transfers and 128 beats, each from its acceptance. A read transfer brings ``len + 1`` beats and a write transfer one. A read transfer is held until its last beat has left the return channel, and each of its beats until that beat has left. A write transfer with ``len = 0`` and its beat are held until its completion has left, and one with any other ``len`` and its beat until it has been written and every response ahead of it has left the reorder buffer for the port's output queue of three responses. ``P_req_ready`` is high only while one more read burst of eight beats would fit within both limits, and it is high while the port holds nothing. With the return channel stalled, a port accepts transfers of any length until one more read burst of eight beats would not fit within both limits: exactly 32 one-beat reads, or exactly 16 read bursts of eight beats, and at least 32 write transfers.

Address map
~~~~~~~~~~~

A beat address selects bank ``addr[3:0]`` and row ``addr[11:4]``. Consecutive beats therefore fall in consecutive banks, and a burst of eight beats touches eight banks.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

A read accepted at the rising edge that ends cycle 0, with no other traffic at its banks and the return channel ready, has its first beat on the pins in cycle 9: ``P_rsp_valid`` is high at the rising edge that ends cycle 9, a latency of 9 cycles. The specification's bound is 11. The burst's later beats follow one a cycle, in cycles 10, 11 and so on. A port accepts one transfer a cycle, and, with addresses spread uniformly over the banks, every port can move one beat a cycle at the same time as the others, reads or writes, which is 17.06 GB/s a port.

Same address, same bank
-----------------------

The outcome where requests meet on one resource is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - one port, a write then a read of the same address
     - the read returns the written data
   * - one port, a read then a write of the same address
     - the read returns the data from before the write
   * - one port, two writes of the same address
     - the later write's data remains
   * - two ports, one writes and the other reads the same address, neither having received a response that orders them
     - free: the read returns either the old or the new 128-bit word, never a mixture
   * - two ports write the same address, neither having received a completion for it first
     - free: one of the two words remains
   * - a read accepted by any port after another port has received the completion of a write to that address, with no other write between
     - the read returns the written data
   * - several ports wait at one bank
     - the bank's arbiter decides the order, as set out under Arbitration
   * - one port's beats to one bank
     - served in the order in which the port accepted them

Arbitration
-----------

Each bank grants one beat a cycle, read or write. Its arbiter keeps for every port a deficit ``d`` of 0 to 15 and uses the port's weight ``w`` of 1 to 15 from the weight registers. In each cycle in which at least one port has a beat waiting at the bank:

1. If some waiting port has ``d > 0``, the first of them in round-robin order is granted and its ``d`` falls by 1.
2. Otherwise every port's ``d`` is set to its ``w``, the first waiting port in round-robin order is granted, and its ``d`` becomes ``w - 1``.

Round-robin order starts at the port after the one last granted at that bank. A port that is not waiting keeps its deficit. A port that waits is therefore granted within one round of the weights (at most 90 grants at the bank), and ports that wait all the time share the bank in the ratio of their weights, within the limit below.

A port can hold at most six beats waiting at one bank at a time (two slots of its own at that bank and the four slots that it shares over the four banks of a partition), and a slot is free for the port's next beat eight cycles after its grant. One port therefore takes at most 6 grants in 8 cycles (0.75) of a bank, whatever its weight. With all six ports waiting at one bank, the grant ratios follow the weights as long as no port's weight exceeds every other port's by more than 4. A larger lead is lost in part at the reload of rule 2: once the others have spent their deficits, the leading port soon has no beat waiting, since it holds at most six, and the rest of its round is lost (weights 15 3 3 3 3 3 give the host 0.35 of the grants).

After a core reset, every deficit is 0 and the round-robin order starts at port 0.

APB registers
-------------

APB is the AMBA 3 form, with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``, all on ``apb_pclk``. Every transfer has one wait state: ``apb_pready`` is high in the second cycle of the access phase, with ``apb_prdata`` and ``apb_pslverr``. A master should still wait for ``apb_pready``. A transfer whose setup phase is sampled while ``apb_presetn`` is low, or at one of the first three rising edges of ``apb_pclk`` that sample it high, is never answered (section APB reset alone).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``WEIGHT_HOST``
     - 3:0
     - RW
     - 1
     - weight of port 0
   * - 0x004
     - ``WEIGHT_CPU``
     - 3:0
     - RW
     - 1
     - weight of port 1
   * - 0x008
     - ``WEIGHT_NAND0``
     - 3:0
     - RW
     - 1
     - weight of port 2
   * - 0x00C
     - ``WEIGHT_NAND1``
     - 3:0
     - RW
     - 1
     - weight of port 3
   * - 0x010
     - ``WEIGHT_LDPC``
     - 3:0
     - RW
     - 1
     - weight of port 4
   * - 0x014
     - ``WEIGHT_DRAM``
     - 3:0
     - RW
     - 1
     - weight of port 5
   * - 0x018
     - ``STATUS``
     - 5:0
     - RO
     - none
     - ``IDLE``, bit ``p`` is 1 while port ``p`` holds nothing
   * - 0x018
     - ``STATUS``
     - 8
     - RO
     - none
     - ``RUNNING``, 1 while the core is out of reset

Bits 31:4 of a weight register read as 0 and are ignored on a write. A write whose bits 3:0 are 0 is refused: ``apb_pslverr`` is high and the register keeps its value. Bits 31:9 and 7:6 of ``STATUS`` read as 0. A read of ``STATUS`` has ``apb_pslverr`` low, and a write to it is refused with ``apb_pslverr`` high and changes no register, weight or weight load. An access to an address that is not in the table reads 0, writes nothing and has ``apb_pslverr`` high.

The core keeps its own copy of the weights, which the arbiters use. The copy is loaded from the registers after each APB write, after each APB reset ends and after each core reset ends. The weights in force equal the registers at most 120 ``clk`` cycles after the rising edge of ``apb_pclk`` at which the APB transfer that changed them ends, or after the first rising edge of a reset's own clock that samples that reset high, with both clocks at their specified frequencies. Until then the previous weights, or after a core reset the defaults, are in force.

Status register
~~~~~~~~~~~~~~~

The ``IDLE`` bits follow the order of the weight registers, from bit 0 for the host to bit 5 for DRAM. Port ``p`` holds nothing, and ``IDLE`` bit ``p`` is 1, when the following are true at its pins:

- every read transfer that it accepted has had all its ``len + 1`` beats taken on the return channel,
- every write transfer with ``len = 0`` that it accepted has had its completion taken,
- no write burst is open, which means that every write transfer with ``len`` other than 0 that it accepted has been followed by the transfer with ``len = 0`` that ends its burst.

``RUNNING`` is 1 while the core is out of reset: the core starts running on the edge at which ``P_req_ready`` rises after a core reset, and stops when ``P_req_ready`` falls at the next one (section Core reset alone). A read sees it with the timing below.

A read of ``STATUS`` returns, for each bit, the state that its port or the core had at some moment in the 4 ``clk`` cycles before the rising edge of ``apb_pclk`` at which the read's setup phase begins, which is the edge before the first one at which ``apb_psel`` is high and ``apb_penable`` low. Each bit passes two synchronizer stages on ``apb_pclk``, which take those two edges. A change at the pins (a transfer accepted, or the last outstanding response taken) 4 ``clk`` cycles or more before that edge is always seen, and one after that edge is never seen by that read. A read therefore sees every change made at least 4 ``clk`` cycles and one ``apb_pclk`` cycle before the edge that first samples ``apb_psel`` high. Since 4 ``clk`` cycles (3.75 ns) are less than one ``apb_pclk`` cycle, a master that raises ``apb_psel`` one ``apb_pclk`` cycle or more after the ``clk`` edge of a change reads the change.

The bits are independent. Each is carried to ``apb_pclk`` on its own, so one read can show one port's new state beside another port's old state, and nothing can be inferred from a combination of bits.

After power-up ``STATUS`` is undefined until a core reset has been applied with both clocks running. Its reads during and after a reset are given under Resets.

Release 1.0 has no ``STATUS`` register. There, 0x018 reads 0 with ``apb_pslverr`` high, like any other unmapped address.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low resets everything on ``clk``. The APB registers keep their values.

Below, L is the first rising edge of ``clk`` that samples ``rst_n`` low and R the first that samples it high.

- From the eighth rising edge after L on, ``P_req_ready`` and ``P_rsp_valid`` are low at every port and the core is not running, until the core leaves reset.
- Every request transfer accepted before then, and every response not yet taken, is dropped. The requester must see the core reset itself. A write burst that it had partly sent is cancelled: its remaining beats are not sent, and the whole burst is sent again after the reset from its first beat. The crossbar cannot tell such a tail from a new burst.
- Bank contents are kept, except where a write had not been completed. A word written by a beat accepted at one of the 16 rising edges before the first one that samples ``P_req_ready`` low is undefined. Any other write beat not yet written when the reset acts is dropped, however early it was accepted, so any other word written by a burst whose completion was not taken holds its old or its new data.
- ``P_req_ready`` rises at all six ports on the same edge, one of the 18th to 32nd rising edges after R, and the core starts running on that edge. A transfer in the first cycle in which ``P_req_ready`` is high is accepted like any other.
- The weights in force are the defaults until the core has loaded the APB registers, as stated above.
- The APB logic keeps answering. From the eighth rising edge after L and while ``rst_n`` stays low, every port counts as holding nothing, because the reset drops everything that the ports hold, and the core is not running. ``STATUS`` then reads 0x3F in ``IDLE`` and 0 in ``RUNNING``, with the read timing given under Status register. After ``rst_n`` rises, each ``IDLE`` bit stays 1 until its port accepts a transfer, and ``RUNNING`` rises as stated there.

APB reset alone
~~~~~~~~~~~~~~~

``apb_presetn`` low returns every weight register to 1. The APB logic stays in reset, with ``apb_pready`` low, until the third rising edge of ``apb_pclk`` after the first one that samples ``apb_presetn`` high. A master keeps ``apb_psel`` low while ``apb_presetn`` is low and at the first three rising edges of ``apb_pclk`` that sample it high, because a transfer begun earlier is never answered: its setup phase is not seen, and ``apb_pready`` stays low until the next APB reset. A transfer whose setup phase is sampled at a later edge is served like any other. Traffic on the requester ports goes on. The core loads the default weights within the bound above.

``STATUS`` has no reset. Its state is sampled on ``apb_pclk`` throughout an APB reset, so a read in the first transfer after the reset returns the present state of the ports and the core, like any later read.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - 0 in functional operation, 1 to shift every scan chain
   * - ``scan_in``
     - in
     - 5
     - chain inputs, bits 3:0 on ``clk``, bit 4 on ``apb_pclk``
   * - ``scan_out``
     - out
     - 5
     - chain outputs

``scan_en`` must be 0 in functional operation. Chains are shifted at 100 MHz on both clocks.
