Plan against the layout as built
================================

The plan's floorplan and bus plan were written from the first floorplan's estimates, before synthesis. They now give the figures of the layouts as built, the partition of run bank-05 and the top of run top-10 (RTL ``b7c8518``, flow ``3d62f66``). This record keeps the first figures beside the built ones and says how each was measured.

Cells and outlines
------------------

==============================  ==========================================  =========================================================
item                            plan, first floorplan                       as built
==============================  ==========================================  =========================================================
partition cells                 about 29,000 with 54 slots, 35,000 with 66  53,028 synthesized with 72 slots, 72,613 routed
partition flops                 about 9,300                                 14,137
partition outline (um)          135 x 176, then about 148 x 176             210.55 x 176.04
partition pins on the edge      about 97 um of 176 um                       103.3 um (y = 2.03 to 105.30)
top cells                       about 17,000                                39,873 synthesized, 67,349 routed
top cells and macros            about 6,800 um\ :sup:`2`                    8,720 um\ :sup:`2` of cells, 3,371 um\ :sup:`2` of macros
top utilization                 about 12% of 56,700 um\ :sup:`2`            17% of 69,547 um\ :sup:`2`
die (um)                        340 x 496                                   493.24 x 494.64
notch (um)                      136 x 124                                   211.63 x 123.66
spine (um)                      70                                          69.98
column gap, DRAM channel (um)   6, 12                                       5.92, 11.76
==============================  ==========================================  =========================================================

The specification estimates 21,000 cells for a partition and 16,000 for the spine. The partition's counts went from 43,080 cells with 66 slots in its first synthesis to 53,028 with the 72 slots of the sizing model and the input registers at its pins (Plan, section Slots and the credit loop). Its outline widened with them, from 170.75 um at the first placement through 189.65 um (runs, bank-03 and bank-04) to 210.55 um, once the floorplan sized it for 48% after the growth of routing (runs/bank-05-outline.rst). The die followed the partition at the same height: 451.44 um wide with a notch of 190.73 um on the 189.65 um partition (runs, top-07), 493.24 um with a notch of 211.63 um since (runs/top-08-wider-partition.rst). The first plan made the notch 40% of the width. The built one takes everything right of the spine, 42.9%.

Regions
-------

The first plan's regions, for a partition of 135 um:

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

The built ones are in the Plan, section Die, from the top's final DEF:

::

   $ python3 tests/floorplan_regions.py build/xbar/final.def build/xbar_bank/views/xbar_bank.lef
   die 493.236 x 494.640 um, outline (0, 0) (0, 494.64) (493.236, 494.64) (493.236, 123.66) (281.61, 123.66) (281.61, 0)
   notch x 281.610 to 493.236, y 0 to 123.660 (211.626 x 123.660 um, 42.9% of the width, 25.0% of the height)
   u_bank0 N    x 1.080 to 211.626, y 317.376 to 493.416
   u_bank1 FN   x 281.610 to 492.156, y 317.376 to 493.416
   u_bank2 FS   x 1.080 to 211.626, y 135.416 to 311.456
   u_bank3 S    x 281.610 to 492.156, y 135.416 to 311.456
   spine x 211.626 to 281.610 (69.984 um), y 135.416 to 494.640
   column gap left y 311.456 to 317.376 (5.920 um), right y 311.456 to 317.376 (5.920 um)
   DRAM channel x 281.610 to 493.236, y 123.660 to 135.416 (11.756 um)
   band x 0 to 281.610, y 0 to 135.416

These agree with the floorplan stage's own report (build/xbar/reports/2_floorplan.txt) and with the channel widths of runs/measure-4.txt.

The plan put the hub in the middle of the spine at the height of the column gap. The placer instead put each port's lane register and take register beside that port's station: the host's and CPU's at y = 336 to 455 um, the NAND, LDPC and DRAM ports' at the foot of the spine. The APB block's weight registers and its load handshake went beside the weight copy in the spine, and only its pin registers stayed at the left of the band by the APB pins. The same script prints where each unit and each group of the hub's, the APB block's, the weight copy's and the reset block's registers stand, and the Plan quotes those figures.

Bus lengths
-----------

The plan's lengths were estimates from the first floorplan. The built ones are Manhattan distances from the launching pin to the capturing one, over the worst setup path into each end of the bus, on the routed top (runs/buses-3.txt).

=====================================================  ==========================  ======================================================
bus                                                    plan (um)                   as built (um)
=====================================================  ==========================  ======================================================
request lanes, host and CPU, station to hub            160                         1 to 39, 1 to 74
request lanes, NAND and LDPC, station to hub           230 to 300                  1 to 184, 1 to 92, 1 to 77
request lane, DRAM, station to hub                     210                         1 to 38
hub to the four partitions                             40 to 140                   5 to 359
return lanes, partition to hub                         40 to 140                   25 to 412
take path                                              about 50 each way           0 to 81 between the partitions' pins
take register to station                               160 to 300                  1 to 332
weights, weight copy to the partitions                 40 to 140                   22 to 203
weight load, APB registers to the weight copy          about 400                   1 to 15 into the core, 1 back, and 2 to 359 inside the APB block
reset pipelines                                        up to 550 in three hops     13 to 299 in three hops
APB, pins to the APB registers                         under 50                    3 to 28 in, 4 to 9 out
DRAM port, pins to the DRAM station                    about 40                    11 to 80 in, 16 to 54 out
=====================================================  ==========================  ======================================================

With the hub's registers by the stations, the length moved from the request lanes to the lanes between the hub and the partitions, and the take registers' hops to the stations stay about as long as planned. The slowest buses are the return lanes (+27.7 ps over 282 um), the take register to NAND group 0 (+60.8 ps over 263 um) and the lanes into the partitions (+75.9 ps over 311 um). The weight load's clock crossing is short, and its long leg now runs inside the APB block on ``apb_pclk``, with 8.5 ns to spare. The slacks of the buses measured before (runs/buses-2.txt) are unchanged.

Measurements
------------

The cell tables were made with ``make cell-table`` from the frozen netlists of this build, with the build folder given as ``CELL_TABLE_FROM``, and ``make cell-table-cases`` showed the script failing on a missing and on an empty netlist:

::

   PASS missing: the check fails with '^FAIL cell table: no netlist .*/missing.v$'
   PASS empty: the check fails with '^FAIL cell table: the netlist .*/empty.v is empty$'

The script counts the four bank macros, the 12 reorder macros and the four partitions apart, and checks the partition's DEF against its routed netlist (72,617 instances besides taps and fill in both). Its totals agree with the sign-off's ``synth_cells`` (53,028 and 39,873, runs/signoff.csv), with the flops of the scan chains (14,137 in the partition, runs/checks-5.txt), and with the 72,613 routed cells of runs/bank-05-outline.rst.

The bus lengths and slacks were timed by tests/bus_slack.tcl on copies of build/xbar/final.odb and final.spef with the partition's views, as ``make measure-buses`` does. Its slack figures repeat runs/buses-2.txt exactly. The rows of the weight load, the reset pipelines' hops and whole lengths, the APB pins and the APB block are new, and the columns of the ends and the range of distances.

Not measured: the repeaters and layers of each bus, and the share of the spine's tracks that its wires take. Those columns of the bus plan stay the plan's.
