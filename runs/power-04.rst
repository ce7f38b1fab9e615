power-04: release 1.2 from a clean checkout
============================================

``make signoff SIGNOFF_JOBS=8`` ran on a clean checkout of commit ``38a2633`` with an empty build folder, from 11:47:32 to 16:41:48 UTC on 2026-12-23, four layout threads and eight sign-off jobs. Its build inputs equal those of ``12d14e8``, the commit that put a buffer ahead of the lower partitions' clock pins; the commits after it changed only the power table's reader of a level's limits and the tools' notes. Run power-03, the same build from ``12d14e8``, was cut off when its machine stopped during the top's DRC, and this is the release build in its place. The partition's final DEF (MD5 e6097369ad10cae83a5c649c6ba4d558) equals those of runs power-02 and power-03, and the top's (MD5 3a6227838e11d135a798a1980c89a304) equals power-03's. A CI run of the same commit ran beside the partition's sign-off for its first 20 minutes, and early copies of the scan, reset, crossing and measurement checks and ``make views`` ran beside the top's sign-off; their output equals that of the same steps in make signoff, which the records give.

::

   SIGNOFF PASS xbar_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-scan: PASS
   check-reset: PASS
   flat timing: 48 passed, 0 failed
   targets: 83 passed, 16 failed
   latency: 2 passed, 0 failed
   power-table: xbar_bank 49.363 mW, report 49.363 mW
   power-table: xbar 320.361 mW, report 320.361 mW
   PASS power-table: every level adds up to its report within 0.1%, table in build/power/table.rst

Both whole sign-offs passed (runs/bank-signoff-10.txt, runs/xbar-signoff-2.txt), and so did the scan and reset checks (runs/checks-11.txt), flat timing with every partition pin within its budget, the latency on the routed netlists, the spine buses, the ``STATUS`` crossings and the power table (runs/measure-9.txt). make ended with exit status 2 for one reason: the measurement of the memory clock pins' arrival fails at the top (section What failed). The subsystem draws 320.361 mW on the workload against release 1.1's 368.133 mW (runs/power-01.rst), 47.8 mW or 13.0% less, and the top's goal of at most 331 mW is met. The partition draws 49.363 mW, so the four copies draw 197.453 mW, and the spine with its 12 reorder macros 122.908 mW, 38.4% of the subsystem. ``make views`` built the hand-off views of this build (runs/views-4.txt), and the abstracts of both levels equal release 1.1's.

Before and after
----------------

Power in mW on the sign-off's power run (workload test, mode ``func``, corner TT), by cell class over the subsystem, from the power table of each release (release 1.1: run power-01; release 1.2: this run).

===================================  ===========  ===========  ===========  ======
class                                release 1.1  power-02     power-04     change
===================================  ===========  ===========  ===========  ======
memories (Liberty)                   121.355      74.837       74.837       -46.5
memories (stated full-rate power)    110.000      110.000      110.000      0.0
flops                                45.159       45.548       45.534       +0.4
other logic                          27.468       27.807       27.746       +0.3
clock tree buffers                   27.047       25.603       25.602       -1.4
repair and slew buffers              24.551       23.845       23.934       -0.6
hold buffers                         4.487        5.880        5.724        +1.2
port buffers                         5.310        5.107        5.089        -0.2
clock gates and their copies         1.353        1.454        1.453        +0.1
remapped gates of the timing repair  1.388        0.471        0.442        -0.9
ECO cells                            0.015        none         none         0.0
total                                368.133      320.551      320.361      -47.8
===================================  ===========  ===========  ===========  ======

The change column is power-04 against release 1.1.

By level, from the whole sign-off runs of each release (release 1.1: runs/bank-signoff-7.txt, runs/eco-signoff-1.txt, runs/measure-7.txt; release 1.2: this run, runs/bank-signoff-10.txt, runs/xbar-signoff-2.txt, runs/measure-9.txt). The cell counts leave out taps and fill.

=========================  ===================  ===================  ===================  ===================
figure                     partition, 1.1       partition, 1.2       top, 1.1             top, 1.2
=========================  ===================  ===================  ===================  ===================
power (mW)                 56.877               49.363               140.624 own          122.908 own
cells                      71,579               71,675               64,129               66,148
hold buffers               5,868                7,062                8,910                11,958
setup slack (ps)           +7.3                 +7.5                 +12.9                +15.2
hold slack (ps)            +8.9                 +9.8                 +9.7                 +10.1
utilization                48.1%                48.3%                17.0% of the spine   17.2% of the spine
static IR drop, VDD / VSS  0.46% / 0.37%        0.40% / 0.42%        1.32% / 1.56%        1.06% / 1.36%
die                        210.55 x 176.04 um   210.55 x 176.04 um   243,974 um2          243,974 um2
=========================  ===================  ===================  ===================  ===================

The partition of release 1.2 is the same build in runs power-02, power-03 and power-04.

The gain is in the memories' clock pins, from 114.711 to 68.285 mW, as analysed on run power-02 (runs/power-02.rst): each gated bank clock pin toggles at 7.891e8 edges a second, the free-running 2.132e9 times its enable's duty of 0.370, so the sign-off's power run credits the gates in full. The other classes moved by less than 1.5 mW each. Against power-02 the top's clock tree gained the two buffers ahead of the lower partitions, and the later routing repair left 589 fewer hold buffers (11,958 against 12,547) and 870 fewer cells in all at the top; the cause of the difference was not traced. The top's utilization counts its cells and reorder macros over the 69,547 um2 that the partitions and the notch leave (Plan, section Die), from the sign-off's cell area of 8,612 um2 and the 12 macros of 8.36 x 33.6 um (17.3% on power-02).

Clocks of the partitions and flat timing
----------------------------------------

The buffer ahead of each lower partition's clock pin did what run power-02 called for. At the slow corner the partitions' registers are clocked, against the top's own mean of 605.4 ps:

=========  ===============  ===============  ===============  ===============
partition  power-02, slow   power-04, slow   power-02, fast   power-04, fast
=========  ===============  ===============  ===============  ===============
u_bank0    -9.9             -7.3             +4.6             +6.1
u_bank1    -11.7            -9.2             +2.9             +4.3
u_bank2    -26.2            +7.0             -9.8             +5.8
u_bank3    -27.8            +4.6             -11.4            +4.1
=========  ===============  ===============  ===============  ===============

(ps from the top's mean register arrival; power-02's from runs/measure-8.txt, where the top's mean was 603.3 ps at the slow corner and 348.8 ps at the fast one.) Flat timing on the sign-off's extraction meets setup by 13.9 ps and hold by 9.8 ps in both modes, and all 48 partition pin groups lie within their budgets. ``ret_data``, which failed in power-02 at -6.3 ps in ``shift``, holds at least 15.8 ps in every partition. The pins with least to spare are ``req_data`` of ``u_bank2`` at 613.5 ps against 630 (624.7 at release 1.1, 573.2 at power-02), and ``rst_n`` of ``u_bank3`` on hold at 9.3 ps at the fast corner (23.2 ps at power-02 for the worst ``rst_n``), the two pins that the review of the change named to watch (Design review, section Release 1.2, P8).

Crossings of the STATUS synchronizers
-------------------------------------

``make status-crossings`` in the same run, on the routed top with the flow's extraction:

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

What failed
-----------

``make measure-targets`` fails on the memory clock pins' arrival, the check of commit ``bc4baca``, and nothing else. The 16 SRAM clock pins lie within 3.0 ps of their partition's mean. At the top, the reorder macros' ``rclk`` pins arrive 3.1 to 25.1 ps after the top's mean at the slow corner, one of them (``u_dram.u_rob_ram0``) over the bound of 25 ps, and the ``wclk`` pins, behind the write clock gates, 31.0 to 52.6 ps after it (12.4 to 27.7 ps at the fast corner), 27.3 to 28.3 ps after their own ``rclk``. Sixteen of the 80 pin rows miss the bound, as on power-02, so ``make measure`` and with it ``make signoff`` end with a failing status. Release 1.1's top misses the same bound on both clock pins of every reorder macro. The sign-off's slack check, which times every path to and from those pins at every corner, passed. The miss stands in signoff/pending (macro-clock-arrival).

Not run
-------

No extra draw of the DRC windows was made on this build, so the sign-off's own 80 of the partition's 396 windows and 500 of the top's 2,500 are all that was judged. The throughput workload on ten seeds and the long run ran on the RTL of this release (runs/throughput-4.txt, commit ``23dd780``, whose RTL and testbench equal ``38a2633``'s), not again on this build. The gate edge check runs on the RTL only.
