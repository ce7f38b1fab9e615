power-02: release 1.2 from a clean checkout
============================================

``make signoff SIGNOFF_JOBS=8`` ran on a clean checkout of commit ``e457095`` with an empty build folder, from 06:01:57 to 08:17:03 UTC on 2026-12-23, four layout threads and eight sign-off jobs, with the machine to itself but for the runs named below. It built both levels from the merged RTL of release 1.1 with the memory clock gates (Plan, section Power), signed off both, and ran the project's checks, the ``STATUS`` crossings and the power table. Both whole sign-offs passed (runs/bank-signoff-8.txt, runs/xbar-signoff-1.txt), and so did the scan and reset checks (runs/checks-10.txt). make ended with exit status 2 for two reasons. Flat timing failed one partition pin budget (runs/measure-8.txt). The power table stopped on a cell of the top whose internal power is negative, which the script refused as a damaged line. Commit ``47bc338`` reads such a value as a number, and the table was then made from this run's sign-off folders with that script.

::

   SIGNOFF PASS xbar_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power-table: xbar_bank 49.363 mW, report 49.363 mW
   power-table: xbar 320.551 mW, report 320.551 mW
   flat timing: 47 passed, 1 failed

The subsystem draws 320.551 mW on the workload against release 1.1's 368.133 mW (runs/power-01.rst), 47.6 mW or 12.9% less, and the top's goal of at most 331 mW is met. The partition draws 49.363 mW, so the four copies draw 197.453 mW, and the spine with its 12 reorder macros 123.098 mW, 38.4% of the subsystem.

Before and after
----------------

Power in mW on the sign-off's power run (workload test, mode ``func``, corner TT), by cell class over the subsystem, from the power table of each release.

===================================  ===========  ===========  ======
class                                release 1.1  release 1.2  change
===================================  ===========  ===========  ======
memories (Liberty)                   121.355      74.837       -46.5
memories (stated full-rate power)    110.000      110.000      0.0
flops                                45.159       45.548       +0.4
other logic                          27.468       27.807       +0.3
clock tree buffers                   27.047       25.603       -1.4
repair and slew buffers              24.551       23.845       -0.7
hold buffers                         4.487        5.880        +1.4
port buffers                         5.310        5.107        -0.2
clock gates and their copies         1.353        1.454        +0.1
remapped gates of the timing repair  1.388        0.471        -0.9
ECO cells                            0.015        none         0.0
total                                368.133      320.551      -47.6
===================================  ===========  ===========  ======

By level, from the whole sign-off runs of each release (release 1.1: runs/bank-signoff-7.txt, runs/eco-signoff-1.txt, runs/measure-7.txt; release 1.2: this run). The cell counts leave out taps and fill.

=========================  ===================  ===================  ===================  ===================
figure                     partition, 1.1       partition, 1.2       top, 1.1             top, 1.2
=========================  ===================  ===================  ===================  ===================
power (mW)                 56.877               49.363               140.624 own          123.098 own
cells                      71,579               71,675               64,129               67,018
hold buffers               5,868                7,062                8,910                12,547
setup slack (ps)           +7.3                 +7.5                 +12.9                +15.6
hold slack (ps)            +8.9                 +9.8                 +9.7                 +9.7
utilization                48.1%                48.3%                17.0% of the spine   17.3% of the spine
static IR drop, VDD / VSS  0.46% / 0.37%        0.40% / 0.42%        1.32% / 1.56%        1.09% / 1.36%
die                        210.55 x 176.04 um   210.55 x 176.04 um   243,974 um2          243,974 um2
=========================  ===================  ===================  ===================  ===================

The memories' clock pins fell from 114.711 to 68.285 mW. The bank macros' went from 45.885 to 16.891 mW over the four partitions (28.9 mW estimated in power-01) and the reorder macros' from 68.826 to 51.395 mW (17.5 mW estimated on the write pins). Each bank clock pin now toggles at 7.891e8 edges a second, which is the free-running 2.132e9 times the enable's duty of 0.370, so the sign-off's power run credits the gate in full. The rest of the standard cells moved by less than 2 mW in each class. The hold buffers grew by 1,194 in each partition and by 3,637 at the top, and the clock tree is longer: the top's mean clock arrival at the slow corner went from 557.6 to 603.3 ps. The cause was not traced. The hold buffers' 1.4 mW is small against the gain, and no run looked further into them. The top's utilization counts its cells and reorder macros over the 69,547 um2 that the partitions and the notch leave (Plan, section Die).

The partition's abstract (xbar_bank.lef) and the top's (xbar.lef) of this build equal release 1.1's line for line, compared with diff against the abstracts of release 1.1's rebuild (runs/rebuild-1.txt). The pins, pin order and outlines of both levels are therefore release 1.1's.

Crossings of the STATUS synchronizers
-------------------------------------

``make status-crossings`` in the same run, on the routed top with the flow's extraction:

=========  ==============  ==============  =========  ====================  ====================
bit        distance (um)   wire (um)       repeaters  slack, slow (ps)      slack, fast (ps)
=========  ==============  ==============  =========  ====================  ====================
host       2.4             17.4            1          777.3                 864.7
CPU        1.1             5.6             1          799.1                 876.3
NAND0      1.5             4.0             1          800.1                 876.3
NAND1      1.2             2.3             1          805.2                 878.7
LDPC       1.2             7.2             1          799.2                 875.0
DRAM       1.3             3.6             1          802.5                 877.6
running    1.1             4.3             1          798.4                 875.8
=========  ==============  ==============  =========  ====================  ====================

What failed
-----------

Flat timing meets setup by 15.3 ps and hold by 9.7 ps in both modes, and every partition pin is within its budget but one group. ``ret_data`` of ``u_bank2`` leaves the hub only -6.3 ps of hold beyond the partition's mean clock arrival at the slow corner, against the partition's assumption of at least 0 in ``shift`` (it has -20 in ``func``, where it passes). In release 1.1 that figure was +4.8 ps. The cause is the top's clock tree. At the slow corner the lower partitions' registers are clocked 26 to 28 ps before the top's mean arrival, against 12 to 13 ps in release 1.1, so the hub's take registers capture that much later than the partition assumed. The hold paths themselves are met in the flat design. Commit ``12d14e8`` puts a BUFx2 ahead of each lower partition's clock pin. On a scratch build of the top with it, from the same partition, flat timing on the flow's extraction met every path and all 48 partition pin budgets, with the lower partitions clocked 9 to 11 ps after the top's registers at the slow corner and the worst input hold budget at 8.4 ps (``rst_n`` of ``u_bank3``, fast corner). Run power-03, the release build with that change, was cut off when the machine stopped during the top's DRC; run power-04 is that build again from commit ``38a2633``, whose build inputs equal ``12d14e8``'s.

The memory clock pins were measured after the run by the check of commit ``bc4baca`` on the same inputs (runs/measure-8.txt). The 16 SRAM clock pins lie within 3.0 ps of their partition's mean. The reorder macros' ``rclk`` pins arrive 3.7 to 25.3 ps after the top's mean at the slow corner, and their ``wclk`` pins, behind the write clock gates, 31.6 to 52.8 ps after it (11.3 to 28.1 ps at the fast corner). Sixteen pin rows miss the bound of 25 ps. Release 1.1's top misses it on both pins of every reorder macro at the slow corner (32.9 to 56.4 ps). At the write pins hold is met by at least 20.3 ps at the fast corner, and at the gates' enables setup by at least 168.1 ps at the slow corner (a timing query on the routed top with the flow's extraction). On a scratch route of the top from this build's placement, with each write gate fed from the net one stage further up the tree, the ``wclk`` pins arrived 35.1 ps early at worst at the slow corner, and the ``rclk`` pins of ``u_dram.u_rob_ram0`` and ``u_ldpc.u_rob_ram1`` stayed over the bound (25.6 and 25.2 ps), so that change was not kept.

The power table's stop was on ``_52866_``, an AND2 whose internal power in the power run is -1.4e-15 W. It is the only negative value in either level's instances.tsv.

Not run
-------

No extra draw of the DRC windows was made on this build, so the sign-off's own 80 of the partition's 396 windows and 500 of the top's 2,500 are all that was judged. The throughput workload on ten seeds ran on the RTL of this release before the run (runs/throughput-4.txt), not again on this build. The gate edge check runs on the RTL only.
