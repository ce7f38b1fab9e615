Top clock tree: the placed partition's clock pin
================================================

The first clock tree of the top was built against the views of the placed partition. That partition has no clock tree yet, so its Liberty model gave the ``clk`` pin the load of every flop behind it and no insertion delay:

::

   pin("clk") { clock : true; capacitance : 1103.7649; ...   (fF)
   timing_type : max_clock_tree_path;  values("0.00000")

The tree builder drove four such pins from single leaves and balanced the rest of the top against them.

::

   [INFO CTS-0901]  Latency 964.2 - 1027.1 ps, skew 63.0 ps, largest slew at a register 1609.9 ps
   [INFO CTS-0017]     Max level of the clock tree: 31.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11592 buffers

A clock latency longer than the period, leaf slews of 1.6 ns and a hold repair that ran out of buffers say nothing about the routed design. The views that the top reads before the partition is routed are now written after a trial clock tree on the placed partition, built in memory with the partition's own limits (wires estimated on M5, 25 ps of skew) and never saved. The clock pin then loads 19.4 fF, and the model gives 273 to 352 ps of insertion delay at the slow corner and 155 to 216 ps at the fast one. The top's tree balances its registers against these figures.

The reorder macros' clock pins are taken off the clock net for the build and hung on the register tree after it, each pair behind a buffer of its own that is fed from the net above the nearest leaf, so that the macros sit at the leaves' depth. Left to the tree builder, they share the partitions' macro tree.

Figures
-------

Clock tree stage, after setup and hold repair with 10 ps margins. Setup at the slow corner, hold at the fast corner.

=========================  ===============  ========  ==========  =========  ============
partition view             clk latency      WNS (ps)  TNS (ps)    hold (ps)  hold buffers
=========================  ===============  ========  ==========  =========  ============
placed, no tree            964 to 1027 ps   -54.6     -49,065.1   -71.6      11,923, stopped
placed, with a trial tree  310 to 633 ps    +3.4      0           +10.0      6,693
=========================  ===============  ========  ==========  =========  ============

The lower latency figure in the second row is the partitions' clock pins, whose own trees add the rest. The trial tree is not the partition's own, so its latency is an estimate, and the top's tree is built again on the routed partition's views once they exist.
