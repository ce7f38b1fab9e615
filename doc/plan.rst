Plan
====

The crossbar connects six requesters of an SSD controller to a 64 KiB staging buffer held in 16 single-port SRAM banks. It runs at 1.066 GHz (0.938 ns) in ASAP7 and moves one 128-bit beat a cycle on every port at once, reads or writes, with addresses spread over the banks. What the requesters see at the pins is specified in Interface. This document gives the structure behind the pins, its sizes and margins, the floorplan, the bus plan and the clocking.

A port station, placed by its requester's pins, splits each burst into beats and issues a beat only against a free slot of the beat's bank. The beat crosses the spine to the hub, whose lane register broadcasts it to the four bank partitions. The partition that holds the bank writes the beat into a slot, where it waits for the bank's arbiter. Read data come back into the same slot, and the partition's first return stage sends the oldest finished beat of each port to the hub. The hub's final return stage takes one beat a port a cycle and hands it to the station, whose reorder buffer restores request order. Neither the stations nor the hub ever stall, so no flow control crosses the long hops of the spine.

The bank select by low address bits and the rule that a request is held until its bank grants it are taken from section 3 of "Design of a local-priority access structure for distributed caches of array processors" (Computer Engineering and Science, 2020). That design orders conflicting requests by distance. Here each bank uses a deficit-weighted round robin with weights set over APB instead, as given in Interface, section Arbitration.

=========  =============  ==========================  ===================================================================================================
level      module         instances                   contents
=========  =============  ==========================  ===================================================================================================
top        ``xbar``       the top level               six port stations, the hub, the APB registers, the weight copy, the reset block and four partitions
partition  ``xbar_bank``  ``u_bank0`` to ``u_bank3``  four banks with their slots, arbiters, write selects and SRAMs, and the first return stage
=========  =============  ==========================  ===================================================================================================

``u_bankK`` holds banks K, K+4, K+8 and K+12, since the partition is ``addr[1:0]`` and the bank within it ``addr[3:2]``. The partition is hardened once and placed four times.

Pipeline
--------

The table follows an uncontended read whose request is on the pins in cycle 0. Each row names the register loaded at the end of that cycle.

=====  ==============  =============================================================================================
cycle  unit            register loaded at the end of the cycle
=====  ==============  =============================================================================================
0      station         input skid buffer
1      station to hub  burst split, credit check and reorder allocation in the station, then the hub's lane register
2      partition       the partition's input register, at its pins
3      partition       the beat's slot
4      bank            arbitration, grant and deficit update, with the SRAM sampling the granted beat
5      bank            read data into the same slot (the SRAM's second register)
6      partition       first return stage into the port's return lane register, and the slot is freed
7      hub             final return stage into the port's take register
8      station         credit released, and the head beat bypasses the reorder RAM into the output FIFO
9      pins            ``P_rsp_valid`` high
=====  ==============  =============================================================================================

The first beat is on the pins in cycle 9. The specification's bound is 11 cycles, so two cycles are spare, or one if the grant must later be registered ahead of the SRAM. The first plan wrote the beat straight from the hub's lane into its slot and had the first beat in cycle 8. Placed at the slow corner, the hop from the hub left the slot's load decode and the enable of its clock gate too little of the period (Design review, case 15), so the partition's input register was added and the table counts it. A write beat takes the same path. The SRAM writes it at the end of cycle 4, the slot is finished at the end of cycle 5, and an acknowledge without data returns in place of the read data.

Slots and the credit loop
-------------------------

A slot holds one beat from its issue until its return leaves the partition. Its data register holds the write data before the grant and the read data after it. Each bank has ``SLOTS_DEDICATED`` slots for each port, and each partition has ``SLOTS_SHARED`` more for each port that any of its four banks can use. The sizing model below and the testbench's workload set these to 2 and 4, so a partition holds 6 x (4 x 2 + 4) = 72 slots of about 147 bits. The station keeps a credit count for each of the 16 banks and each of the 4 partitions. It issues a beat against a dedicated credit of the beat's bank, or else a shared credit of its partition, or else waits, and it takes the credit back when the beat returns with its bank and slot kind.

The credit loop is counted from the pipeline table. A credit spent by the issue in cycle 1 returns with the take register in cycle 8, is counted at the end of that cycle and can carry a new beat in cycle 9, so the loop is 8 cycles without contention. The partition frees the slot at the end of cycle 6, and the beat that spends the credit again reaches the slot at the end of cycle 11, so a slot is never written while it is still in use. Each cycle that a beat waits at its bank, and each cycle that its return lane waits for the take, lengthens the loop by one.

At uniform addresses a port sends 1/16 beat a cycle to each bank. Over an 8-cycle loop that keeps 0.5 slots busy at each bank against two dedicated, and 2 busy in each partition against twelve. The mean is not the limit. The station issues in order, and a beat that finds its bank's slots and its partition's shared slots all taken holds up every beat behind it. One-beat and mixed-length bursts at random addresses meet this far more often than 8-beat bursts, which touch eight different banks. A port holds at most six beats at one bank (two dedicated and four shared), which bounds its share of a contended bank to about 6 in 8 cycles.

The throughput target of 17.0 GB/s is 17.0 / (16 B / 0.938 ns) = 0.9966 beats a cycle for every port. The slot counts are set by the sizing model in model/sizing, a cycle model of the stations, hub and partitions with the loop of the table above. It runs six ports at uniform addresses with weights of 1 and ``P_rsp_ready`` high, for 8-beat reads, writes and an even mix, for one-beat bursts and for bursts of 1 to 8 beats, and reports the slowest port. It also runs each configuration with the loop one and two cycles longer, as a station added on the return path would make it. The table gives its run of 200,000 cycles after 4,000 of warm-up (seed 1). A second seed gave the same figures within 0.0003.

.. table:: Slowest port in beats a cycle (sizing model, model/sizing)

   =========  ======  =================  ============  =============  ==========  ========  ============  ========
   dedicated  shared  slots a partition  8-beat reads  8-beat writes  8-beat mix  one-beat  1 to 8 beats  target
   =========  ======  =================  ============  =============  ==========  ========  ============  ========
   2          0       48                 0.9985        0.9985         0.9984      0.8773    0.9698        misses
   2          1       54                 0.9997        0.9997         0.9997      0.9777    0.9968        misses
   2          2       60                 1.0000        1.0000         1.0000      0.9963    0.9997        misses
   2          3       66                 1.0000        1.0000         1.0000      0.9994    1.0000        meets
   2          4       72                 1.0000        1.0000         1.0000      0.9999    1.0000        meets
   3          0       72                 1.0000        1.0000         1.0000      0.9828    0.9979        misses
   3          1       78                 1.0000        1.0000         1.0000      0.9979    0.9998        meets
   3          2       84                 1.0000        1.0000         1.0000      0.9997    1.0000        meets
   =========  ======  =================  ============  =============  ==========  ========  ============  ========

Every row meets the target with 8-beat bursts, and the one-beat workload decides. With the loop as first planned, 2 dedicated and 3 shared slots were the fewest that met the target, and 2 and 1 missed even for one port alone with one-beat reads (0.9920). The partition's input register then lengthened the loop by one cycle. The model still gives 0.9990 for 2 and 3 with that loop, but the testbench on the RTL measured 17.002 GB/s (0.9968 beats a cycle) for one-beat transfers, which leaves no margin, against 17.025 GB/s (0.9981) with 2 and 4. The counts are therefore 2 dedicated and 4 shared. The model leaves out the skid buffer's and the reorder buffer's own stalls, which is why it reads higher than the RTL. Every count in the RTL is written in terms of the package constants, so a change of row changes no code.

Reorder buffer, tag queue and FIFOs
-----------------------------------

The reorder buffer holds 128 beats in two 128 x 64 1R1W macros side by side, one for each half of the beat, which is the fewest macros for a 128-bit beat. An entry is allocated at the issue and freed when its beat leaves the port. While a port's oldest beat waits at a contended bank, its later beats return around it at up to one a cycle. A waiting port is granted within one round of the weights, at most 90 grants, and the beat is on the pins 5 cycles after its grant, so about 100 entries keep the port issuing through the longest wait. The 128 entries leave about 28 spare. The take delivers at most one beat a port a cycle, which equals the reorder RAM's one write a cycle, and the head beat bypasses the RAM.

The tag queue holds ``TAGQ_DEPTH`` = 32 transfers. With one-beat transfers it limits a port to 32 beats in flight, which covers a round trip of 32 cycles at one transfer a cycle, four times the 8 cycles of an uncontended read, and below the 44 slots that a port has across the four partitions. Longer bursts are limited by the 128 reorder entries first. In the sizing model with 2 and 3 slots the peaks were 26 reorder entries and 27 tag queue entries at uniform addresses.

The input skid buffer has two entries, because ``P_req_ready`` comes from a flop and one more transfer can arrive after it falls. The output FIFO has three entries. ``P_rsp_ready`` is sampled by a flop at the pins, so the station sees it a cycle late, and a reorder read already started lands a cycle after that. Two beats can therefore arrive after the pins stop taking, besides the one on the pins, and with three entries the port moves a beat every cycle while ``P_rsp_ready`` stays high.

Floorplan
---------

Partition
~~~~~~~~~

The first plan estimated a partition at about 29,000 cells with 54 slots, against the requirement's estimate of 21,000. About 9,300 of them are flops: the slots, six return lane registers of 140 bits, and the arbiters' deficits, pointers and slot queues. The other cells are the slots' input decode and enables, a select of write data and row in front of each SRAM, the first return stage's select for each port, and hold buffers on the SRAM inputs. The 12 slots added by the sizing model bring about 1,760 flops and widen the SRAM select from 18 to 30 inputs (six ports with five slots each) and the return select from 9 to 11, which raises the estimate to about 35,000 cells. The first synthesis gives the real count, and the floorplan is set again from it. The first synthesis of the partition, with 66 slots, gave 43,080 cells, 11,977 of them flops, and the placed partition held 50,752 cells with taps, port and repair buffers in 170.75 x 176.04 um. With 72 slots and the input registers it placed 61,875 cells in 189.65 x 176.04 um at 50.3%, and routed 71,427 (runs, bank-04). Clock-gate copies, hold buffers and repair added 11% to the cell area after placement, which took the routed utilization to 53.4%. The floorplan now sizes the outline for 48% after that growth, and the partition is 210.55 x 176.04 um, with 72,613 cells routed at 48.3% (runs, bank-05). The spine's synthesis gave 39,873 cells, against the plan's 17,000, most of them in the six stations (about 5,000 each). The specification's limits plan 42,000 cells for a partition and 32,000 for the spine, and the netlists of the first routes at both levels passed the sign-off command's size check, which allows 1.5 times that.

===========  =======================  ===============  ===================  ===============  ===================
item         area each                count, 54 slots  area, 54 slots       count, 66 slots  area, 66 slots
===========  =======================  ===============  ===================  ===============  ===================
scan flops   0.36 um\ :sup:`2`        9,300            3,400 um\ :sup:`2`   11,100           4,000 um\ :sup:`2`
other cells  about 0.12 um\ :sup:`2`  19,700           2,400 um\ :sup:`2`   24,000           2,900 um\ :sup:`2`
bank macros  16.72 x 84.0 um          4                5,620 um\ :sup:`2`   4                5,620 um\ :sup:`2`
total                                                  11,400 um\ :sup:`2`                   12,500 um\ :sup:`2`
===========  =======================  ===============  ===================  ===============  ===================

Utilization is counted as cells and macros over the partition's area. At 48% the partition needs about 23,750 um\ :sup:`2` with 54 slots and about 26,100 um\ :sup:`2` with 66. Two macros stacked in a column take 2 x 84.0 = 168 um, and 4 um at each end for the 2 um macro halo and the edge rows make the height 176 um. The width is then 23,750 / 176 = 135 um in the first plan, and about 148 um with 66 slots.

The four SRAMs stand in two columns near the edge away from the spine. Their pins are on one long side on M4, so the column nearer the far edge is flipped (MY) and both columns face the bank-logic channel between them, which holds the arbiters, the write selects and the hold buffers. The slots and the return stage fill the rest of the partition toward the spine edge.

Every signal pin is on the spine edge, on M4 and M6, grouped by port. There are about 1,760 of them: 888 request bits, 840 return bits, 24 weight bits, six ``ret_take`` bits, and the clock, reset and scan pins. At every second track of M4 (0.048 um pitch) and M6 (0.064 um pitch) the edge takes 18.2 pins a micron, so the pins need about 97 um of the 176 um edge. They are spread over the 60% of the edge nearest the die's middle. The six ``ret_valid`` and six ``ret_take`` pins sit at the end nearest the hub to keep the take loop short. No partition carries a feedthrough.

Die
~~~

The partitions stand in two columns of two, as mirrored pairs on either side of a vertical spine: ``u_bank0`` upper left in R0, ``u_bank1`` upper right in MY, ``u_bank2`` lower left in MX and ``u_bank3`` lower right in R180. The lower-right corner, 40% of the width and a quarter of the height, is a notch for the DRAM PHY and its bumps, and ``u_bank3`` stands directly above it.

Below the hub the spine carries the request and take lanes of the four ports that sit in the band, about 1,200 wires. A 70 um spine has 1,458 tracks on M5 and 1,093 on M7, so these wires take about 47% of them and leave the rest to the stations' own wiring and the repeaters. The width of the die is 2 x 135 + 70 = 340 um.

The column gap and the DRAM channel are fixed before the height. Three quarters of the height hold the DRAM channel, two partitions and the gap, 12 + 176 + 6 + 176 = 370 um, with 2 um to the top edge. So 0.75 H = 372 um, and H = 496 um. The notch is 0.40 x 340 = 136 um wide and 0.25 x 496 = 124 um high, and the die is 340 x 496 um less the notch, about 151,800 um\ :sup:`2`. The table gives these first numbers, with the origin at the lower-left corner. With the 148 um partitions that 66 slots need, the same derivation gives a die of about 366 x 496 um with a notch of about 146 x 124 um. First synthesis corrects the cell counts, and the outline is set from them before it is frozen. With the partition at 210.55 um the die is 493.24 x 494.64 um less a notch of 211.63 x 123.66 um (runs, top-08).

================================================  ====================  ==========
region                                            x (um)                y (um)
================================================  ====================  ==========
notch                                             204 to 340            0 to 124
band, below the partitions and left of the notch  0 to 204              0 to 136
DRAM channel                                      204 to 340            124 to 136
``u_bank2``, ``u_bank3``                          0 to 135, 205 to 340  136 to 312
column gap                                        0 to 135, 205 to 340  312 to 318
``u_bank0``, ``u_bank1``                          0 to 135, 205 to 340  318 to 494
spine                                             135 to 205            136 to 496
================================================  ====================  ==========

The top level holds the plan's estimate of about 17,000 cells (the specification's limits plan 32,000) and the 12 reorder macros, about 6,800 um\ :sup:`2` in the 56,700 um\ :sup:`2` left around the partitions. Its utilization of about 12% is set by the partitions and the notch, and leaves room for repeaters and hold buffers.

The hub sits in the middle of the spine at the height of the column gap, between the inner ends of the four partitions, where the lanes to all four are shortest. The weight copy sits beside it. The host and CPU stations, with their four reorder macros, sit at the top of the spine under their pins. The NAND and LDPC stations sit in the band toward the foot of the spine, above their pins on the bottom edge. The DRAM station sits at the band's corner by the notch, with its pins at the west end of the notch's top edge. The APB registers and the reset block sit at the left of the band by the APB pins.

Channels
~~~~~~~~

The DRAM channel, 12 um between the notch's top edge and ``u_bank3``, carries the 294 DRAM port signals (154 in, 140 out) from their pins to the DRAM station. In 12 um, M4 offers 250 tracks and M6 offers 187, so the wires take 67% of the 437 tracks.

The column gap, 6 um between the two partitions of a column, carries no bus, since every partition pin is on the spine edge. It holds the 2 um halos of both partitions and 2 um between them, and its 218 tracks on M4 and M6 stay free. Both channels are within the specification's 12 um for plain channels between partitions.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``b7c8518``. A later change to it needs a reason from a report, a review or a failing test, named in its commit. The outline follows from the frozen RTL at 48% utilization of the partition after routing.

=========  ================================================  ================================================
level      outline (um)                                      utilization, routed
=========  ================================================  ================================================
partition  210.55 x 176.04, core 208.39 x 173.88             48.3% of the core (cells, taps and macros)
top        493.24 x 494.64 less a notch of 211.63 x 123.66   set by the partitions and the notch
=========  ================================================  ================================================

The partition's figure is from runs, bank-05, and the top's from runs, top-10.

Bus plan
--------

Every spine bus is a one-cycle hop from a flop to a flop, with repeaters at about every 100 um inserted at placement. Lengths are the plan's estimates from the first floorplan, measured from the launching flop to the capturing one. The budget is the part of the 0.938 ns cycle given to the wire and its repeaters. Placed timing at the slow corner checks every row. The last column gives the worst setup slack of each bus on the routed top of run top-10 at the slow corner (runs/buses-2.txt, ``make measure-buses``), with the top's extracted wires and the partitions by their timing views, and the distance from launch to capture where the bus is long. The slack of the lanes into and out of the partitions rests on the partitions' timing views, and the flat figures at their pins are under Budgets.

.. list-table::
   :header-rows: 1

   * - bus
     - wires
     - stations
     - repeaters
     - layers
     - route
     - length (um)
     - budget
     - measured, top-10
   * - request lanes, host and CPU, station to hub
     - 150 a port
     - hub lane register
     - 1
     - M5, M7
     - spine
     - 160
     - 0.45 ns, with 0.40 ns for the station's issue logic
     - +345.3 ps (host), +353.9 ps (CPU)
   * - request lanes, NAND and LDPC, station to hub
     - 150 a port
     - hub lane register
     - 2 to 3
     - M5, M7
     - band, then spine
     - 230 to 300
     - 0.45 ns, with 0.40 ns for the station's issue logic
     - +289.9 to +324.9 ps
   * - request lane, DRAM, station to hub
     - 150
     - hub lane register
     - 2
     - M5, M7
     - spine
     - 210
     - 0.45 ns, with 0.40 ns for the station's issue logic
     - +289.0 ps
   * - hub to the four partitions
     - 148 a port and partition, 888 a partition
     - hub lane register, then the slot
     - 1 where over 100 um
     - M4, M6
     - spine, to the spine edge
     - 40 to 140
     - 0.55 ns outside the partition
     - +75.9 ps over 311 um
   * - return lanes, partition to hub
     - 140 a port, 840 a partition
     - return lane register, then the take register
     - 1 where over 100 um
     - M4, M6
     - spine
     - 40 to 140
     - 0.61 ns outside the partition
     - +27.7 ps over 282 um
   * - take path, ``ret_valid`` to the hub and ``ret_take`` back
     - 6 each way a partition
     - none, the path returns to the return lane register in the same cycle
     - none
     - M4, M6
     - spine, at the inner end of the pins
     - about 50 each way
     - 0.30 ns in the hub, between the partition's pins
     - +100.4 ps
   * - take register to station
     - 142 a port
     - hub take register
     - as the request lane of the port
     - M5, M7
     - spine, and the band for four ports
     - 160 to 300
     - 0.45 ns, with 0.40 ns for the station's reorder write or bypass
     - +60.8 ps (NAND0, 263 um) to +137.7 ps (DRAM)
   * - weights, weight copy to the partitions
     - 24
     - weight copy register
     - none
     - M4, M6
     - spine
     - 40 to 140
     - 0.55 ns outside the partition
     - +90.2 ps over 162 um
   * - weight load, APB registers to the weight copy and back
     - 27
     - synchronizer at the receiving end
     - 3
     - M5, M7
     - band, then spine
     - about 400
     - the specification's crossing bound of 0.938 ns
     - not measured by this table
   * - reset pipelines, reset block to each unit
     - 12
     - two stages, then the unit's own register
     - 1 to 2 a hop
     - M5, M7
     - band, then spine
     - up to 550 in three hops
     - one cycle a hop, 0.55 ns outside the partition
     - +372.1 ps into the partitions
   * - APB, pins to the APB registers
     - 81
     - pin flops
     - none
     - M4, M6
     - band
     - under 50
     - 4.5 ns outside the pins
     - not measured by this table
   * - DRAM port, pins to the DRAM station
     - 294
     - pin flops
     - none
     - M5, M7 at the pins, M4, M6 in the channel
     - DRAM channel
     - about 40
     - 0.330 ns outside the pins
     - +84.6 ps in, +257.6 ps out

The 12 reset pipelines go to the six stations, the four partitions, the hub and the weight copy. The placer spreads each pipeline's stages along its route.

Budgets
-------

Partition ports
~~~~~~~~~~~~~~~

The partition's budgets are set as input and output delays in its constraints. "Outside" is the part of the 0.938 ns period that lies outside the partition, and "inside" what is left to the partition after the 28 ps setup uncertainty.

================================  =========  ================  ================  ============================================
ports                             direction  outside (ns)      inside (ns)       outside, flat, worst pin (ns)
================================  =========  ================  ================  ============================================
``req_*``, ``weight``, ``rst_n``  in         0.55              0.36              0.608 (``req_data``), 0.567 (``req_bank``)
``ret_*``                         out        0.61              0.30              0.681 (``ret_valid``), 0.629 (``ret_data``)
``ret_take``                      in         0.60              0.31              within budget
``scan_in``, ``scan_out``         in, out    4.0 in ``shift``  6.0 in ``shift``  within budget
================================  =========  ================  ================  ============================================

Every lane runs from a flop in the hub to a flop in the partition, or back, except the take path. The take path leaves the return lane register, passes the hub's round robin and comes back as ``ret_take`` to gate the same register's load, all in one cycle. Its split is 0.30 ns in the partition to its pins, 0.30 ns in the hub from ``ret_valid`` at the pins to ``ret_take`` at the pins, and 0.31 ns in the partition to the register, which with the uncertainty makes up the period. ``scan_en`` is held by case analysis and has no budget. Flat timing of both levels with extracted parasitics is the final check of every split. On the routed pair of runs bank-05 and top-10, on the sign-off command's extraction, flat timing met setup by 18.2 ps and hold by 9.6 ps, but ``req_data``, ``req_bank``, ``req_rob``, ``req_row``, ``ret_valid`` and ``ret_data`` cross the partition's pins later than their budgets allow, and the minimum outside delay of ``ret_data`` is -5.1 ps against a floor of 0. The figures are in runs/flat-timing-4.txt. The budgets are to be set again from these paths.

IR drop
~~~~~~~

The static drop limit of 3% per rail is shared, 1% in a partition and 2% at the top, because the two levels' drops add along the path from the top's straps to a partition's cells. Bank macros count 5 mW each and reorder macros 2.5 mW each, at full rate. The sign-off check adds these to the macros' own Liberty power, so its figure is an upper bound. Each reorder macro has M5 straps of its own over its M4 supply bars, eight of each net at a pitch of 1.08 um, because through the one strap of the core's 5.4 um pitch that crossed it the drop at its pins was 2.6% (runs, top-10).

Layers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition signals and supplies use M1 to M6. Top signals use M1 to M7, with M7 also over the partitions, and the power straps use M8 and M9. Long spine buses run vertically on M5 and M7 and horizontally on M4 and M6.

Cells are RVT first. LVT, then SLVT, replace them only on paths that miss timing, with SLVT at most 28% of the cells at each level. The paths expected to need them are the bank's grant and deficit update, the take path and the station's issue logic.

Clocks, resets and test
-----------------------

=========  ========  ============  ===========
mode       ``clk``   ``apb_pclk``  ``scan_en``
=========  ========  ============  ===========
``func``   0.938 ns  10 ns         0
``shift``  10 ns     10 ns         1
=========  ========  ============  ===========

``clk`` clocks everything but the APB registers, which run on ``apb_pclk``, asynchronous to it in both modes. Uncertainty is 28 ps for setup and 8 ps for hold. Each partition builds its own tree, and the top tree balances the four partitions' ``clk`` pins, with their insertion delay from the partition's timing views, against the spine's registers.

The only crossings are the two reset synchronizers' inputs and the weight load. The load's request and acknowledge each pass an ``xbar_sync``, and its 24 weight bits are held steady by the handshake while the core samples them. These paths are bounded by the specification's crossing limit of 0.938 ns. No multicycle or false path is planned inside a clock.

``rst_n`` and ``apb_presetn`` are active low and asynchronous at the pins. Each enters its own two-flop synchronizer (``xbar_sync``) and then acts synchronously, because no ASAP7 scan flop has an asynchronous reset. The reset block stretches the synchronized core reset to at least 16 cycles, counting again from every low cycle, and sends it to each station, each partition, the hub and the weight copy through two pipeline stages of equal depth, after which each unit registers it once. Every unit therefore enters and leaves reset on the same edge, with nothing left in flight on any lane. Data registers have no reset. Valid bits, pointers, credits, deficits and state machines have one, and the weight copy resets to the default weights. What each reset does at the ports is specified in Interface, section Resets.

``scan_en`` changes only between modes, so it is held by case analysis at 0 in ``func`` and 1 in ``shift`` and is never timed at speed. It still gets a buffer tree to every scan flop and clock gate. Scan is full. Every flop except the first stage of each synchronizer is on a chain, and no chain mixes the two clocks or ends on a synchronizer. Scan ports are declared in the RTL at both levels. Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement.

======  ============  =================================================================================================================================
chain   clock         contents
======  ============  =================================================================================================================================
0 to 3  ``clk``       chain k passes through ``u_bankK``'s own chain and a quarter of the spine's core flops, about 11,000 flops in the plan's estimate
4       ``apb_pclk``  the APB registers and the other ``apb_pclk`` flops
======  ============  =================================================================================================================================

Clock gates are ICG cells behind ``xbar_clock_gate``, with their test enable on ``scan_en`` so that every gated flop shifts. They gate the slot data registers and other wide registers with an enable. Synchronizers are behind ``xbar_sync``.

Memories
--------

===========================================================  ======================  ============  =====  =================
use                                                          macro                   size (um)     count  wrapper
===========================================================  ======================  ============  =====  =================
bank, single port, read data in the cycle after the access   ``fakeram_256x128``     16.72 x 84.0  16     ``xbar_bank_ram``
reorder buffer, 1R1W, read data in the cycle after the read  ``fakeregfile_128x64``  8.36 x 33.6   12     ``xbar_rob_ram``
===========================================================  ======================  ============  =====  =================

Both macros have typical timing views only, so their paths carry a 10% derate, and every figure that rests on those views is an estimate. The kit ships no usable simulation model for either, so the project's own models (models/fakeram_256x128.sv and models/fakeregfile_128x64.sv) stand behind the wrappers. The bank wrapper has no output register of its own, because the slot is the SRAM's second register. The bank macros' inputs need hold buffers at every corner, which the bank-logic channel leaves room for.

Units
-----

Partition
~~~~~~~~~

``xbar_bank`` contains ``u_unit0`` to ``u_unit3`` (``xbar_bank_unit``, one bank each), each with ``u_ram`` (``xbar_bank_ram``) around ``u_macro``. Every request lane lands in a register at the partition's pins, and a cycle later the beat is written into any free slot of the kind that the station spent, which the station guarantees to be free. Each bank keeps, for each port, a queue of slot numbers in issue order, and its arbiter serves the oldest slot of the port that it grants, so one port's beats to one bank are served in issue order. All outputs come straight from flops. Every input lands in a flop, the request lanes and weights with no logic before it, except ``ret_take``, which enables the return lane's load in the same cycle. Vectors are packed with the port index as the major index (``[5:0][127:0]``).

=========================  =========  =======  ====================================================================================================
port                       direction  width    description
=========================  =========  =======  ====================================================================================================
``clk``                    in         1        core clock
``rst_n``                  in         1        synchronous active-low reset from the reset pipeline, registered once inside
``scan_en``                in         1        test enable of the clock gates, 0 in ``func``
``scan_in``, ``scan_out``  in, out    1        chain input and output, stitched in the layout
``weight``                 in         6 x 4    weights in force, from the weight copy
``req_valid``              in         6        beat for this partition in port p's lane register
``req_write``              in         6        write beat
``req_bank``               in         6 x 2    bank within the partition, ``addr[3:2]``
``req_row``                in         6 x 8    row, ``addr[11:4]``
``req_shared``             in         6        the station spent a shared credit, else a dedicated one of the bank
``req_rob``                in         6 x 7    reorder entry, carried through the slot and returned
``req_data``               in         6 x 128  write data
``ret_valid``              out        6        port p's return lane register holds a beat
``ret_write``              out        6        write acknowledge, data undefined
``ret_bank``               out        6 x 2    bank within the partition of the slot
``ret_shared``             out        6        slot kind, so that the station returns the right credit
``ret_rob``                out        6 x 7    reorder entry
``ret_data``               out        6 x 128  read data
``ret_take``               in         6        the hub takes port p's lane in this cycle, and the lane may load the next finished slot at this edge
=========================  =========  =======  ====================================================================================================

Other units
~~~~~~~~~~~

The port stations (``xbar_station``, instances ``u_host``, ``u_cpu``, ``u_nand0``, ``u_nand1``, ``u_ldpc`` and ``u_dram``) hold the input skid buffer, the burst split, the credits, the reorder buffer with its two macros (``u_rob_ram0``, ``u_rob_ram1``) and a valid bit per entry, the tag queue and the output FIFO. A station accepts every take in the cycle in which it arrives.

The hub (``u_hub``) holds, for each port, a lane register loaded every cycle from the station and broadcast to the four partitions, and the final return stage. That stage picks one of the four partitions' ``ret_valid`` by round robin, answers with ``ret_take`` in the same cycle and loads the take register through a 4-to-1 select.

The APB registers (``u_apb``) run on ``apb_pclk`` with one wait state, as set out in Interface, section APB registers. The weight copy (``u_weights``) holds the weights in force on ``clk`` and loads them from the APB registers by a request and acknowledge handshake. The reset block (``u_reset``) holds both reset synchronizers, the stretch and the reset pipelines.

Verification
------------

A reference model of the ports, written from Interface, comes before the RTL. The self-checking top-level testbench is written from the specification, apart from the RTL. It compares every response with the model and runs on the RTL and on the netlists. The partition is tested where it stands, through the top. The ordering and credit protocol between ports, slots and the reorder buffer is model-checked in Murphi before its RTL, and the models, what they found and what they leave out are described in Models. Every counterexample they give becomes a testbench case.

======================  ===================================================================================================================================================================================================
run                     stimulus and check
======================  ===================================================================================================================================================================================================
``+test=workload``      six ports at uniform addresses with 8-beat reads, writes and a mix, one-beat bursts and bursts of 1 to 8 beats, printing ``FIGURE port_gbps_min`` against the throughput target and giving the activity for power
``+test=latency``       uncontended reads on each port, printing ``FIGURE read_latency_max`` against the bound, on the RTL and the routed netlist
``+test=ordering``      the same-address cases of Interface, within one port and between ports
``+test=weights``       contention at one bank with unequal weights against the reachable ratios, and a refused write of 0
``+test=backpressure``  ``P_rsp_ready`` random at 50%, then low for 1,000 cycles, with the other ports at full rate
``+test=full``          a port's tag queue and reorder buffer filled until ``P_req_ready`` falls, then drained
``+test=wrap``          bursts that wrap from beat 4095 to 0
``+test=core_reset``    core reset alone in mid-traffic with write bursts cut part way, two APB writes during the reset, and an access in the first cycle after it ends
``+test=apb_reset``     APB reset alone in mid-traffic after an odd number of writes, a check of the grant ratios, and an APB access in the first cycle after it ends
``+test=reset_pulse``   core reset pulses of one cycle and of the minimum width in mid-traffic on every port
``+test=bank_slots``    each port alone at each bank, moving exactly 6 beats in 8 cycles with its six slots there
``+test=return_age``    one port at weight 15 against 1 on two partitions, so that its beats finish several at once in each, and every one comes back
``+test=return_take``   two held ports that keep two return lanes full, with reads to a third partition, at 0.95 beats a cycle or more
======================  ===================================================================================================================================================================================================

A run may name several tests separated by commas, which follow each other in one simulation, so that the sign-off command's limit of twelve runs holds every test: ``+test=latency,bank_slots``, ``+test=full,return_age`` and ``+test=wrap,return_take``.

Besides the testbench, a four-state simulation checks that no control output is unknown after reset without any APB write, a scan shift simulation passes a pattern through every chain, and equivalence checking proves each netlist equal to the RTL. The sign-off command checks timing in both modes at the slow and fast corners with extracted parasitics and 5% OCV, and a script of the project's own checks flat timing across both levels.
