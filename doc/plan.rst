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

The floorplan follows from the cell counts of the frozen RTL. The floorplan stage of each level computes its outline from the synthesized netlist and the level's settings (flow/bank/settings.tcl, flow/top/settings.tcl and flow/top/plan.tcl). Every figure below is from the layouts as built, with the origin at the lower-left corner of the die. The outlines and regions are those of runs bank-06 and top-11, which keep the floorplans of bank-05 and top-10, and the cell counts are theirs. runs/plan-as-built.rst records how the figures moved from the first plan's estimates to these.

Cells
~~~~~

The tables count the standard cells of each level by unit, in the synthesized netlist and in the routed one. A unit is the first level of an instance name. Synthesis and repair leave most cells without a hierarchical name, so tests/cell_table.py gives each such cell the unit of the named cells that its output reaches, or else the unit of the named cells that drive it. Cells that reach several units and are driven by several count as between units. The partitions are counted once, at their own level.

.. include:: cells.rst

The specification estimates about 21,000 cells for a partition and 16,000 for the spine, and its limits allow twice that, 42,000 and 32,000. Synthesis gives 53,028 and 39,873. Both passed the sign-off's size check, which allows 1.5 times the limits (63,000 and 48,000) and counts the cells without buffers and ties. A quarter of the partition's cells are flops, 14,137 of them: the 72 slots of about 147 bits (2,103 flops in each bank unit for its 12 dedicated slots, its arbiter and its slot queues, and 3,576 in the 24 shared slots), the six return lanes with their age order (1,236), and the input registers at the pins (913). Most of the 33,050 other cells are wide selects over 128-bit beats, built mostly from AND-OR cells: in each bank unit the write data and row in front of its SRAM, chosen from every slot that can hold a beat for it, in the shared slots the read data from the four banks, and in the return stage each port's choice among its slots. The 5,697 buffers and inverters are nearly all inverters (5,598), since the flops have only an inverted output. The spine's 39,873 cells are six stations of about 5,670 each, with 1,348 flops apiece in the skid buffer, the issue logic and its credits, the tag queue, the reorder valid bits and the output FIFO, and the hub's 5,397, with 1,771 flops, most of them in its six lane registers and six take registers.

Routing adds buffers, inverters and clock cells, 18,551 in the partition and 23,949 at the top, and changes little of the logic. In the partition they are chiefly 5,868 hold buffers, most of them between the input pins and the input registers, 8,492 repair buffers, 1,639 port buffers, and about 2,600 more clock cells: the 144 clock gates become copies, one for each group of at most 16 registers, fed by 2,010 clock buffers. At the top, the 8,910 hold buffers go mostly to the stations' input paths, and most of the 6,716 repair buffers and 5,119 slew buffers to the hub's lanes, which cross the spine to and from the partitions (section Bus plan). The hub therefore routes 14,446 cells against its 5,397 synthesized. These counts are of runs bank-06 and top-11, by instance name in the routed netlists.

Partition
~~~~~~~~~

The partition is 210.55 x 176.04 um, with a core of 208.39 x 173.88 um inside margins of 1.08 um. The height holds the two bank macros of a column, 2 x 84.0 um, with their halos and the edge rows. The floorplan stage sets the width: the synthesized cells with their scan twins and 1,762 port buffers take 10,048.3 um\ :sup:`2` and the four bank macros 5,617.9 um\ :sup:`2`. Times the growth from the placed to the routed cells, 1.11 (``routed_growth``), over the target utilization of 48% and the core height, this gives (10,048.3 + 5,617.9) x 1.11 / 0.48 / 173.88 = 208.35 um, rounded up to the 0.054 um site. Routed, the partition holds 71,579 cells besides taps and fill, 9.7% of them SLVT, and cells, taps and macros fill 48.1% of its core (run bank-06).

The four SRAMs stand in two columns near the edge away from the spine, at x = 1.08 um (MY) and x = 28.62 um (R0) in the partition's own coordinates, with rows at y = 6.48 and 90.72 um. Their pins are on one long side on M4, so both columns face the 10.8 um bank-logic channel between them, which holds the arbiters, the write selects and the hold buffers. The slots and the return stage fill the rest of the partition toward the spine edge.

Every signal pin is on the spine edge, on M4 and M6, grouped by port. There are 1,763 of them: 888 request bits, 840 return bits, 24 weight bits, six ``ret_take`` bits, and the clock, reset and scan pins. At every second track of M4 (0.048 um pitch) and M6 (0.064 um pitch) they take the edge from y = 2.03 to 105.30 um, 59% of its 176.04 um, starting at the end that lies next to the column gap in every copy. The six ``ret_valid`` and ``ret_take`` pairs come first, at that end, and the clock, reset and scan pins stand in the middle. No partition carries a feedthrough.

Die
~~~

The partitions stand in two columns of two, as mirrored pairs on either side of a vertical spine: ``u_bank0`` upper left in R0, ``u_bank1`` upper right in MY, ``u_bank2`` lower left in MX and ``u_bank3`` lower right in R180. The lower-right corner is a notch for the DRAM PHY and its bumps, and ``u_bank3`` stands directly above it.

The width is two partitions and the spine, with 1.08 um at each edge. The spine is set at 70 um, which gives 1,458 tracks on M5 and 1,093 on M7 for the lanes between the stations, the hub and the partitions, and the right column starts on the site grid at 1.08 + 210.55 + 69.98 = 281.61 um. The die is 281.61 + 210.55 + 1.08 = 493.24 um wide. The notch takes everything right of the spine, 211.63 um, 42.9% of the width.

The height follows from the notch's share of a quarter. Above the notch stand the DRAM channel (12 um), two partitions, the column gap (6 um) and the top margin, 12 + 2 x 176.04 + 6 + 1.08 = 371.16 um, which must be three quarters of the height. The notch is therefore 371.16 / 3 = 123.72 um high, 123.66 um on the row grid, and the core ends on the row grid 1.08 um below the die's top edge at 494.64 um. Each partition then moves down by less than one common period of the M4 and M6 tracks, to put its pins on the top's tracks, which leaves the DRAM channel 11.76 um and the column gaps 5.92 um. The die is 493.24 x 494.64 um, 243,974 um\ :sup:`2` in its bounding box, and 217,805 um\ :sup:`2` less the notch.

================================================  ==================================  ================
region                                            x (um)                              y (um)
================================================  ==================================  ================
notch                                             281.61 to 493.24                    0 to 123.66
band, below the partitions and left of the notch  0 to 281.61                         0 to 135.42
DRAM channel                                      281.61 to 493.24                    123.66 to 135.42
``u_bank2``, ``u_bank3``                          1.08 to 211.63, 281.61 to 492.16    135.42 to 311.46
column gap                                        1.08 to 211.63, 281.61 to 492.16    311.46 to 317.38
``u_bank0``, ``u_bank1``                          1.08 to 211.63, 281.61 to 492.16    317.38 to 493.42
spine                                             211.63 to 281.61                    135.42 to 494.64
================================================  ==================================  ================

The top holds 39,873 synthesized cells and 63,822 routed ones besides taps and fill, none of them SLVT, 8,422 um\ :sup:`2` in the sign-off's count (run top-11), and the 12 reorder macros, 3,371 um\ :sup:`2`. Together they fill 17% of the 69,547 um\ :sup:`2` that the partitions and the notch leave. That share is set by the partitions and the notch, and it leaves room for the repeaters and hold buffers.

Each unit's cells stand near the pins they serve. The host and CPU stations fill the top of the spine, from y = 349 to 490 um, with their four reorder macros at its edges. The NAND and LDPC stations fill the band from x = 123 to 254 um, up to about y = 187 um, with their six reorder macros on the bottom edge above their pins. The DRAM station stands at the band's right end beside the notch and reaches up into the foot of the spine, from y = 60 to 184 um, with its two reorder macros against the notch's left edge and its pins at the west end of the notch's top edge. The hub has no block of its own. Each port's lane register and take register stand by that port's station: the host's and CPU's at y = 336 to 455 um, the NAND, LDPC and DRAM ports' around the foot of the spine, between y = 47 and 238 um. The lanes therefore cross the spine between the hub and the partitions, not between the stations and the hub. The weight copy stands in the spine at x = 227 to 236 um and y = 247 to 271 um, between the lower partitions' pins, together with the APB block's weight registers and the load handshake. The APB block's pin registers stand at the left end of the band by the APB pins, within 10 um of the left edge. The reset synchronizers stand near the band's top edge, the stretched core reset at the foot of the spine, and the pipeline stages along the spine (x = 216 to 274 um, y = 135 to 369 um). The figures are from the top's final DEF (tests/floorplan_regions.py) and give the middle 90% of each group of registers.

Channels
~~~~~~~~

The DRAM channel lies between the notch's top edge and ``u_bank3``, 11.76 um high, with about 245 tracks on M4 and 183 on M6. The DRAM port's 294 pins (154 in, 140 out) stand at the channel's west end, from x = 282.1 to 300.8 um on the notch's top edge, so the port's wires cross at most about 20 um of the channel to the DRAM station west of it.

The column gap, 5.92 um between the two partitions of a column, carries no bus, since every partition pin is on the spine edge. Both channels hold no cells and are within the specification's 12 um for plain channels between partitions (runs/measure-4.txt).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``b7c8518``. A later change to it needs a reason from a report, a review or a failing test, named in its commit. The outline follows from the frozen RTL at 48% utilization of the partition after routing.

=========  ================================================  ================================================
level      outline (um)                                      utilization, routed
=========  ================================================  ================================================
partition  210.55 x 176.04, core 208.39 x 173.88             48.1% of the core (cells, taps and macros)
top        493.24 x 494.64 less a notch of 211.63 x 123.66   17% of the area outside the partitions and the notch (cells and macros)
=========  ================================================  ================================================

The partition's figure is from runs, bank-06, and the top's from runs, top-11.

Bus plan
--------

Every spine bus is a one-cycle hop from a flop to a flop, with repeaters at about every 100 um inserted at placement. The wires, stations, repeaters, layers, routes and budgets are the plan's. The lengths are measured on the routed top of run top-10, from the launching pin to the capturing one along x and y, over the worst path into each of the bus's ends, and the table gives their range. A partition pin ends or starts the lanes into and out of the partitions. The last column gives the worst setup slack of each bus at the slow corner, with the top's extracted wires and the partitions by their timing views. Both come from tests/bus_slack.tcl (``make measure-buses``, runs/buses-3.txt). These figures are of top-10 with the budgets that bank-05 had, and runs/measure-5.txt gives the slacks of top-11. The slack of the lanes into and out of the partitions rests on the partitions' timing views, and the flat figures at their pins are under Budgets.

Since the hub's lane and take registers of each port stand by that port's station (section Floorplan), the request lanes from the stations to the hub are short, and the long hops are the lanes from the hub to the partitions and back.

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
     - 1 to 39 (host), 1 to 74 (CPU)
     - 0.45 ns, with 0.40 ns for the station's issue logic
     - +345.3 ps (host), +353.9 ps (CPU)
   * - request lanes, NAND and LDPC, station to hub
     - 150 a port
     - hub lane register
     - 2 to 3
     - M5, M7
     - band, then spine
     - 1 to 184 (NAND0), 1 to 92 (NAND1), 1 to 77 (LDPC)
     - 0.45 ns, with 0.40 ns for the station's issue logic
     - +289.9 to +324.9 ps
   * - request lane, DRAM, station to hub
     - 150
     - hub lane register
     - 2
     - M5, M7
     - spine
     - 1 to 38
     - 0.45 ns, with 0.40 ns for the station's issue logic
     - +289.0 ps
   * - hub to the four partitions
     - 148 a port and partition, 888 a partition
     - hub lane register, then the slot
     - 1 where over 100 um
     - M4, M6
     - spine, to the spine edge
     - 5 to 359
     - 0.63 ns outside the partition
     - +75.9 ps over 311 um
   * - return lanes, partition to hub
     - 140 a port, 840 a partition
     - return lane register, then the take register
     - 1 where over 100 um
     - M4, M6
     - spine
     - 25 to 412
     - 0.70 ns outside the partition
     - +27.7 ps over 282 um
   * - take path, ``ret_valid`` to the hub and ``ret_take`` back
     - 6 each way a partition
     - none, the path returns to the return lane register in the same cycle
     - none
     - M4, M6
     - spine, at the inner end of the pins
     - 0 to 81 between the partitions' pins
     - 0.39 ns in the hub, between the partition's pins
     - +100.4 ps
   * - take register to station
     - 142 a port
     - hub take register
     - as the request lane of the port
     - M5, M7
     - spine, and the band for four ports
     - 1 to 332: host 13 to 173, CPU 11 to 157, NAND0 2 to 332, NAND1 17 to 265, LDPC 23 to 193, DRAM 1 to 117
     - 0.45 ns, with 0.40 ns for the station's reorder write or bypass
     - +60.8 ps (NAND0, 263 um) to +137.7 ps (DRAM)
   * - weights, weight copy to the partitions
     - 24
     - weight copy register
     - none
     - M4, M6
     - spine
     - 22 to 203
     - 0.63 ns outside the partition
     - +90.2 ps over 162 um
   * - weight load, APB registers to the weight copy and back
     - 27: 24 weight bits and the request, the acknowledge and the core's running flag back
     - synchronizer at the receiving end
     - 3
     - M5, M7
     - band, then spine
     - 1 to 15 into the core, 1 back; inside the APB block, 2 to 359 from its pin registers to its weight registers
     - the specification's crossing bound of 0.938 ns
     - +708.8 ps into the core, +770.0 ps back, against the bound; +8,540.8 ps inside the APB block on ``apb_pclk``
   * - reset pipelines, reset block to each unit
     - 12
     - two stages, then the unit's own register
     - 1 to 2 a hop
     - M5, M7
     - band, then spine
     - 13 to 299 in three hops, the first up to 274, the others up to 20
     - one cycle a hop, 0.63 ns outside the partition
     - +233.6 ps on the first hop (266 um), +372.1 ps into the partitions
   * - APB, pins to the APB registers
     - 81
     - pin flops
     - none
     - M4, M6
     - band
     - 3 to 28 in, 4 to 9 out
     - 4.5 ns outside the pins
     - +5,274.5 ps in, +5,242.8 ps out
   * - DRAM port, pins to the DRAM station
     - 294
     - pin flops
     - none
     - M5, M7 at the pins, M4, M6 in the channel
     - DRAM channel
     - 11 to 80 in, 16 to 54 out
     - 0.330 ns outside the pins
     - +84.6 ps in, +257.6 ps out

The 12 reset pipelines go to the six stations, the four partitions, the hub and the weight copy. The placer spreads each pipeline's stages along its route, and the first hop, from the stretched reset at the foot of the spine, is the long one.

Budgets
-------

Partition ports
~~~~~~~~~~~~~~~

The partition's budgets are set as input and output delays in its constraints, counted from the mean clock arrival at its registers. "Outside" is the part of the 0.938 ns period that lies outside the partition, and "inside" what is left to the partition after the 28 ps setup uncertainty. A lane hop outside is the hub register's clock offset from the partition's mean, its clock-to-output and the wire with its repeaters. Inside it is the port buffer, the wire to the input register and any hold buffers, or for a return lane the register's clock-to-output, an inverter and the port buffer.

================================  =========  ================  ================  ===============
ports                             direction  outside (ns)      inside (ns)       hold outside
================================  =========  ================  ================  ===============
``req_*``, ``weight``, ``rst_n``  in         0.63              0.28              at least 0
``ret_*``                         out        0.70              0.21              at least -20 ps
``ret_take``                      in         0.60              0.31              at least 0
``scan_in``, ``scan_out``         in, out    4.0 in ``shift``  6.0 in ``shift``  at least 0
================================  =========  ================  ================  ===============

The request split follows the longest hop. The hub's lane register of each port stands by its station, and the lanes of the band's ports reach the upper partitions over about 300 um. On the flat paths of runs bank-05 and top-10 the hub's request registers were clocked up to 73 ps after the partition's mean, and the worst ``req_data`` pin was reached 608 ps after it, against the 550 ps first planned. The partition's own side needs about 0.27 ns, mostly a port buffer that drives up to 100 um to the input register and the hold buffers behind it, because the input register is clocked at or after the mean while the hub's register can launch 25 ps after it at the fast corner. A split of 0.64 ns outside left the partition 7.6 ps short on ``req_data`` after routing, and still 7.2 ps short with a setup target of 20 ps at the tree and the global route (runs, bank-06), so the split is 0.63 ns.

The return split follows the take select. ``ret_valid`` decides in the hub which partition's beat each port takes, and after the hop that select fans out to the 140 bits of the take register, which on the flat paths of bank-05 and top-10 took ``ret_valid`` to 681 ps outside against the 610 ps planned. The partition's side is the return register's clock-to-output, one inverter and the port buffer, about 0.19 ns. The hub's take registers are clocked after the partition's mean, so the hold outside is short, and a return lane must hold its value 20 ps after the edge. From release 1.2 this holds for the upper partitions only: the lower ones are clocked after the top's registers through the buffer ahead of their clock pins (section Clocks, resets and test), by 4.6 and 7.0 ps at the slow corner on run power-04, so the hub's take registers capture before their mean there and the hold outside grows.

Every lane runs from a flop in the hub to a flop in the partition, or back, except the take path. The take path leaves the return lane register, passes the hub's round robin and comes back as ``ret_take`` to gate the same register's load, all in one cycle. Its split is 0.21 ns in the partition to its pins, 0.39 ns in the hub from ``ret_valid`` at the pins to ``ret_take`` at the pins, and 0.31 ns in the partition to the register, which with the uncertainty makes up the period. ``scan_en`` is held by case analysis and has no budget.

Flat timing of both levels with extracted parasitics is the final check of every split (``make flat-timing``). It takes the top's port budgets from the top's own registers, as the top's sign-off does, and each partition pin's arrival or required time from the partition's own mean. On runs bank-06 and top-11, on the sign-off command's extraction, flat timing meets setup by 14.4 ps and hold by 8.9 ps, and every partition pin lies within its budget. The worst pins are ``req_data`` at 624.6 ps (0.63 ns), ``ret_data`` at 654.8 ps (0.70 ns) and, on hold, ``ret_data`` at 4.7 ps (at least -20 ps in ``func``, 0 in ``shift``). The request split has about 5 ps to spare on each side. The longest request hop, from a lane register that stands by its station to an upper partition, is the cause, and runs/bank-06-budgets.rst records a region for the lane registers that overflowed the global route. On run power-02 of release 1.2, flat timing meets setup by 15.3 ps and hold by 9.7 ps, and every pin is within its budget but ``ret_data`` of ``u_bank2``, which leaves the hub -6.3 ps of hold in ``shift`` at the slow corner against the budget of at least 0. The top's tree clocks the lower partitions 26 to 28 ps before the top's registers there, against 12 to 13 ps in release 1.1 (runs/power-02.rst). With a buffer ahead of the lower partitions' clock pins, run power-04, the build of release 1.2, meets setup by 13.9 ps and hold by 9.8 ps flat, and every partition pin lies within its budget. Its worst pins are ``req_data`` of ``u_bank2`` at 613.5 ps against 630, ``ret_data`` at 654.5 ps against 700 and, on hold, ``rst_n`` of ``u_bank3`` at 9.3 ps and ``ret_data`` at 15.8 ps in ``shift`` (runs/measure-9.txt).

IR drop
~~~~~~~

The static drop limit of 3% per rail is shared, 1% in a partition and 2% at the top, because the two levels' drops add along the path from the top's straps to a partition's cells. Bank macros count 5 mW each and reorder macros 2.5 mW each, at full rate. The sign-off check adds these to the macros' own Liberty power, so its figure is an upper bound. Each reorder macro has M5 straps of its own over its M4 supply bars, eight of each net at a pitch of 1.08 um, because through the one strap of the core's 5.4 um pitch that crossed it the drop at its pins was 2.6% (runs, top-10).

Layers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition signals and supplies use M1 to M6. Top signals use M1 to M7, with M7 also over the partitions. The top's power straps use M7, M8 and M9 across the block, with an M5 and M6 mesh outside the partitions and M5 straps over each reorder macro (section IR drop). Long spine buses run vertically on M5 and M7 and horizontally on M4 and M6.

Cells are RVT first. LVT, then SLVT, replace them only on paths that miss timing, with SLVT at most 28% of the cells at each level. The paths expected to need them are the bank's grant and deficit update, the take path and the station's issue logic.

Clocks, resets and test
-----------------------

=========  ========  ============  ===========
mode       ``clk``   ``apb_pclk``  ``scan_en``
=========  ========  ============  ===========
``func``   0.938 ns  10 ns         0
``shift``  10 ns     10 ns         1
=========  ========  ============  ===========

``clk`` clocks everything but the APB registers, which run on ``apb_pclk``, asynchronous to it in both modes. Uncertainty is 28 ps for setup and 8 ps for hold. Each partition builds its own tree, and the top tree balances the four partitions' ``clk`` pins, with their insertion delay from the partition's timing views, against the spine's registers. The lower partitions stand nearest the clock pin, and the tree clocked them 26 to 28 ps before the top's registers at the slow corner (run power-02), so from release 1.2 each has a buffer (BUFx2) ahead of its clock pin, placed in the spine beside the pin. On run power-04 the lower partitions' registers are then clocked 4.6 and 7.0 ps after the top's registers at the slow corner and 4.1 and 5.8 ps after them at the fast one, and the upper partitions' 7.3 and 9.2 ps before them at the slow corner and 4.3 and 6.1 ps after them at the fast one (runs/measure-9.txt). The buffer is one fixed cell, so the flat check on each build judges whether it still suits the tree (Design review, section Release 1.2, P7). The reorder macros' clock pins leave the top's clock net while its tree is built. Each macro's ``rclk`` is then fed by a buffer of its own, and from release 1.2 its ``wclk`` by its write clock gate, both beside the macro and fed from the input net of the leaf buffer nearest to it. The gate is slower than the buffer, so ``wclk`` arrives about 27 ps after ``rclk`` at the slow corner and 11 ps after it at the fast one. In the partition the tree builder hangs each SRAM's clock gate on the register tree, and the flow holds every SRAM clock pin within 25 ps of the registers' mean arrival. The routed measurement applies the same bound to every memory clock pin at both levels, and the top's reorder macros miss it (section Power).

The only crossings are the two reset synchronizers' inputs and the weight load, and from release 1.1 the port idle flags and the running level for ``STATUS`` (section Release 1.1). The load's request and acknowledge each pass an ``xbar_sync``, and its 24 weight bits are held steady by the handshake while the core samples them. These paths are bounded by the specification's crossing limit of 0.938 ns. No multicycle or false path is planned inside a clock.

``rst_n`` and ``apb_presetn`` are active low and asynchronous at the pins. Each enters its own two-flop synchronizer (``xbar_sync``) and then acts synchronously, because no ASAP7 scan flop has an asynchronous reset. The reset block stretches the synchronized core reset to at least 16 cycles, counting again from every low cycle, and sends it to each station, each partition, the hub and the weight copy through two pipeline stages of equal depth, after which each unit registers it once. Every unit therefore enters and leaves reset on the same edge, with nothing left in flight on any lane. Data registers have no reset. Valid bits, pointers, credits, deficits and state machines have one, and the weight copy resets to the default weights. What each reset does at the ports is specified in Interface, section Resets.

``scan_en`` changes only between modes, so it is held by case analysis at 0 in ``func`` and 1 in ``shift`` and is never timed at speed. It still gets a buffer tree to every scan flop and clock gate. Scan is full. Every flop except the first stage of each synchronizer is on a chain, and no chain mixes the two clocks or ends on a synchronizer. Scan ports are declared in the RTL at both levels. Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement.

======  ============  =================================================================================================================================
chain   clock         contents
======  ============  =================================================================================================================================
0 to 3  ``clk``       chain k passes through ``u_bankK``'s own chain and a quarter of the spine's core flops, about 11,000 flops in the plan's estimate
4       ``apb_pclk``  the APB registers and the other ``apb_pclk`` flops
======  ============  =================================================================================================================================

Clock gates are ICG cells behind ``xbar_clock_gate``, with their test enable on ``scan_en`` so that every gated flop shifts. They gate the slot data registers and other wide registers with an enable, and from release 1.2 each bank macro's clock and each reorder macro's write clock (section Power). Synchronizers are behind ``xbar_sync``.

Memories
--------

===========================================================  ======================  ============  =====  =================
use                                                          macro                   size (um)     count  wrapper
===========================================================  ======================  ============  =====  =================
bank, single port, read data in the cycle after the access   ``fakeram_256x128``     16.72 x 84.0  16     ``xbar_bank_ram``
reorder buffer, 1R1W, read data in the cycle after the read  ``fakeregfile_128x64``  8.36 x 33.6   12     ``xbar_rob_ram``
===========================================================  ======================  ============  =====  =================

Both macros have typical timing views only, so their paths carry a 10% derate, and every figure that rests on those views is an estimate. The kit ships no usable simulation model for either, so the project's own models (models/fakeram_256x128.sv and models/fakeregfile_128x64.sv) stand behind the wrappers. The bank wrapper has no output register of its own, because the slot is the SRAM's second register. Each wrapper gates the macro's clock with its enable, the bank wrapper's ``clk`` with ``ce_in`` and the reorder wrapper's ``wclk`` with ``wen_in``. The models do nothing on an edge without the enable, so the gate changes no behaviour. The bank macros' inputs need hold buffers at every corner, which the bank-logic channel leaves room for.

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

Release 1.1: port idle status
-----------------------------

Release 1.1 added the read-only ``STATUS`` register of Interface, section Status register, as a functional ECO on the routed top of release 1.0, with the partition unchanged. Its patch, ECO stage and sign-off configuration stand at commit ``9bdd383``, which rebuilds that release. From release 1.2 the change is part of the RTL, the testbench and the reset check, and both levels are implemented whole.

Each station's issue unit (``xbar_station_issue``) has two flops on ``clk`` for it. ``burst_open`` is set while a write transfer with ``len`` other than 0 is in the head register and cleared when one with ``len = 0`` is there. ``idle`` is loaded with the absence of a transfer in the head and spare registers, of a counted transfer and of an open burst, and the core reset sets it to 1. Both are built from registers only, so no input pin reaches them. The APB block has one two-flop ``xbar_sync`` for each ``idle`` flag and a second one for the core-running level, all without reset, the decode of 0x018 and two read-data flops, for ``IDLE`` bits 5:4 and for ``RUNNING``.

The crossings from the ``idle`` flags to the synchronizers are bounded by the specification's crossing limit of 0.938 ns, like the weight load's. On release 1.2's top the placer puts each synchronizer's first stage beside its flag, so every crossing wire is short. The table gives each crossing wire, from ``make status-crossings`` (tests/status_crossings.tcl) on the build of run power-04, timed on the flow's extraction: the distance between the two flops along x and y, the routed length through its repeaters, and the slack against the limit at both corners.

=========  ==============  ==============  =========  ====================  ====================
bit        distance (um)   wire (um)       repeaters  slack, slow (ps)      slack, fast (ps)
=========  ==============  ==============  =========  ====================  ====================
host       2.4             17.4            1          775.2                 863.4
CPU        1.1             5.6             1          800.1                 876.6
NAND0      1.5             4.5             1          798.3                 875.4
NAND1      1.2             2.3             1          805.9                 879.1
LDPC       1.2             7.2             1          799.1                 874.9
DRAM       1.3             3.6             1          802.2                 877.4
running    1.1             3.6             1          799.1                 876.0
=========  ==============  ==============  =========  ====================  ====================

The host bit, with 775.2 ps to spare at the slow corner, is the worst (777.3 ps on run power-02, whose top had no buffer ahead of the lower partitions' clock pins).

The testbench has no room for a run of its own, since it already has the twelve that the sign-off allows, so the ``STATUS`` checks go into existing runs. Every run reads ``STATUS`` after its first reset and at its end, with every port idle. ``+test=weights`` reads ``STATUS`` at 0x018 and sees writes to it refused, with the weights unchanged. ``+test=backpressure`` holds each port once with a read waiting on ``P_rsp_ready`` and once with a write burst stopped after its first beat, and reads the two ports busy and the others idle, then idle again from the first read whose setup phase starts 4 ``clk`` cycles after the last beat or completion is taken, and never before. ``+test=core_reset`` reads ``RUNNING`` 0 during the reset and 1 once ``P_req_ready`` has risen, and ``+test=apb_reset`` reads ``STATUS`` in the first transfer after an APB reset alone, in traffic and when quiet. The reference model predicts every bit from the pins within the specification's window. The four-state reset check reads ``STATUS`` in traffic and when quiet, with every bit known.

Power
-----

The sign-off's ``power_mw`` of the top is the subsystem's power on the workload of ``+test=workload`` at the typical corner and the signed-off period. It counts the spine's cells and the 12 reorder macros from the top's own run and each of the four partition copies with the partition run's figure. Every macro also carries its stated full-rate power (section IR drop), 110 mW in all, which does not depend on the workload. Release 1.1 drew 368.1 mW. Release 1.2 must draw at most 331 mW, 10% less, and the top's sign-off configuration carries that goal.

Both memory views charge 1.345 pJ on every rising and every falling edge of a clock pin, with no condition on the enable. A free-running clock pin therefore draws 1.345 pJ x 2 x 1.066 GHz = 2.868 mW, and release 1.1's 16 bank clock pins and 12 pairs of reorder clock pins drew 114.7 mW of its 368.1 (runs/power-01.rst). The models do nothing on an edge without the enable, so an edge without it is pure loss. On the workload a bank macro is enabled in 36 to 38% of the cycles, a reorder macro writes in 49% and reads in 96%.

Each bank wrapper therefore gates the SRAM's clock with ``ce_in``, and each reorder wrapper gates ``wclk`` with ``wen_in`` (section Memories). ``rclk`` stays free, because a gate would save only 4% of its edges, about 1.4 mW over 12 macros before the gates' own power. The gated clock is the enable's cycle of ``clk``, so the macro sees exactly the edges on which release 1.1's macro acted.

=====================  =====  ============  ==========================================  ===============
clock pins             count  enable duty   saving, estimate                            saving, run
=====================  =====  ============  ==========================================  ===============
bank ``clk``           16     0.37          16 x 2.868 mW x (1 - 0.37) = 28.9 mW        30.1 mW
reorder ``wclk``       12     0.49          12 x 2.868 mW x (1 - 0.49) = 17.5 mW        17.5 mW
reorder ``rclk``       12     0.96          not gated                                   
=====================  =====  ============  ==========================================  ===============

The estimate is the charge of the edges that the gate removes. The run's figure is the change of the sign-off's power of each level from release 1.1 to run power-02, and includes the gates' own power and the change of each clock tree. A partition draws 49.4 mW (56.9 in release 1.1), four copies 197.5 mW, and the spine with its reorder macros 123.1 mW (140.6), so the subsystem draws 320.6 mW, 38.4% of it in the spine. The memories' clock pins alone fell from 114.7 to 68.3 mW. The gated bank clock pins toggle at exactly the free-running rate times the enable's duty, so the sign-off's power run, which takes every clock pin's activity from the workload, credits the gates in full.

A partition's SRAM gate drives only the SRAM's clock pin and stands beside it, outside the macro's halo, so the gate adds one cell delay to the SRAM's insertion delay and no wire. The partition's tree builder balances the gate's input against the flops. The top's reorder write gate takes its clock from the input net of the leaf buffer nearest to the macro, as the read clock's own buffer does. The gate is slower than a buffer, so on run power-02 ``wclk`` arrives 31.6 to 52.8 ps after the top's registers' mean at the slow corner, about as late as both pins of release 1.1's reorder macros (32.9 to 56.4 ps), and misses the 25 ps that the partition's SRAM pins keep. Hold at the write pins and the gates' enable setup are met with at least 20 ps and 168 ps (runs/power-02.rst).

Other items of the table of release 1.1 were examined and not changed, because each would save a few milliwatts at most or would change a fixed part of the design:

- Hold buffers drew 4.5 mW in the subsystem (1.2%), and 5.9 mW in release 1.2, where both clock trees are longer. Re-splitting the request's hold budget of the partition would remove part of its 2.5 mW and change the partition's constraints and timing views.
- The top's repair and slew buffers draw 11.3 mW, 9.2 mW of it switching power of the spine wires that they drive. That charge belongs to the wires of the bus plan and stays with any spacing of the repeaters.
- Flops draw 45.2 mW. The slot data registers, most of the partition's flops, are already gated by their enables.
- Leakage is 4.1 mW at the typical corner, so a change of threshold voltage gains nothing here.

The saving rests on the macros' Liberty views, which charge the clock energy on every edge whatever the enable. A compiled SRAM whose clock energy follows its enable would gain far less from these gates. The figures come from run power-02 and the table of ``make power-table`` on its sign-off (runs/power-02.rst). Run power-04, the release build, with the same partition and the buffer ahead of the lower partitions' clock pins at the top, draws 320.361 mW: the partition 49.363 mW and the spine with its reorder macros 122.908 mW (runs/power-04.rst).

Verification
------------

A reference model of the ports, written from Interface, comes before the RTL. The self-checking top-level testbench is written from the specification, apart from the RTL. It compares every response with the model and runs on the RTL and on the netlists. The partition is tested where it stands, through the top. The ordering and credit protocol between ports, slots and the reorder buffer is model-checked in Murphi before its RTL, and the models, what they found and what they leave out are described in Models. Every counterexample they give becomes a testbench case.

======================  ===================================================================================================================================================================================================
run                     stimulus and check
======================  ===================================================================================================================================================================================================
``+test=workload``      six ports at uniform addresses with 8-beat reads, writes and a mix, one-beat bursts and bursts of 1 to 8 beats, printing ``FIGURE port_gbps_min`` against the throughput target and giving the activity for power
``+test=latency``       uncontended reads on each port, printing ``FIGURE read_latency_max`` against the bound, on the RTL and the routed netlist
``+test=ordering``      the same-address cases of Interface, within one port and between ports
``+test=weights``       contention at one bank with unequal weights, none leading the others by more than 4, against their ratios, and a refused write of 0
``+test=backpressure``  ``P_rsp_ready`` random at 50%, then low for 1,000 cycles, with the other ports at full rate
``+test=full``          a port's tag queue and reorder buffer filled until ``P_req_ready`` falls, then drained
``+test=wrap``          bursts that wrap from beat 4095 to 0
``+test=core_reset``    core reset alone in mid-traffic with write bursts cut part way, two APB writes during the reset, and an access in the first cycle after it ends
``+test=apb_reset``     APB reset alone in mid-traffic after an odd number of writes, a check of the grant ratios, and an APB access in the first cycle after it ends
``+test=reset_pulse``   core reset pulses of one cycle and of the minimum width in mid-traffic on every port
``+test=bank_slots``    each port alone at each bank, moving exactly 6 beats in 8 cycles with its six slots there
``+test=return_age``    one port at weight 15 against 1 on two partitions, so that its beats finish several at once in each, and every one comes back within the return-age bound of a round of these weights
``+test=return_take``   two held ports that keep two return lanes full, with reads to a third partition, at 0.95 beats a cycle or more
======================  ===================================================================================================================================================================================================

A run may name several tests separated by commas, which follow each other in one simulation, so that the sign-off command's limit of twelve runs holds every test: ``+test=latency,bank_slots``, ``+test=full,return_age`` and ``+test=wrap,return_take``.

The model also holds every run to a bound on return age. While ``P_rsp_ready`` is high, a port's next response is due from the later of its acceptance and the port's previous response. Every older beat has then left, so this beat heads its port's queue at its bank, is granted within one round of the weights, is sent next by its partition's return stage as the oldest finished beat of the port there, and is taken by the hub within four cycles. The bound is therefore 9 + W + 4 cycles for a round of W grants. It is 103 cycles in every run (W = 90, the largest round) and 33 cycles in ``return_age`` once its weights are in force (W = 20). The check fails at the edge where a due response passes its bound, so a return stage that leaves a finished beat unsent is caught within the bound rather than by the final drain. The runs of the sign-off list reach at most 60 cycles (``return_take``, W = 62), and ``return_age`` at most 10.

Every random draw of the testbench is a statement of its own. The order in which a call's arguments are evaluated is left to the simulator, and the project's simulator and Verilator evaluate them in opposite orders, so a burst's address and length once came from each other's draws in the two simulators. Every run of the sign-off list now gives the same cycle count and figures in both, and ``make throughput`` runs the workload on ten seeds and once with phases ten times longer.

Besides the testbench, a four-state simulation checks that no control output is unknown after reset without any APB write, a scan shift simulation passes a pattern through every chain, and equivalence checking proves each netlist equal to the RTL. The sign-off command checks timing in both modes at the slow and fast corners with extracted parasitics and 5% OCV, and a script of the project's own checks flat timing across both levels.
