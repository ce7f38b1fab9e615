Top on the routed partition
===========================

The top was built again from the floorplan on the routed partition's views (``XBAR_BANK_VIEWS`` now defaults to the partition's own), with the RTL that registers every request lane at the partition's pins and gives each port four shared slots. The partition grew to 189.648 x 176.04 um, and with it the die to 451.440 x 494.640 um, with a notch of 190.728 x 123.660 um. The floorplan, the pins and the M4 phases follow from the partition's size, so nothing else was changed for it. Detailed placement now puts a buffer on every port (``buffer_ports``), which the sign-off's ``port_buffers`` asks for.

The routed partition's clock pin loads 2.3 fF, and its view gives 264 to 340 ps of insertion delay at the slow corner. The top's registers sit at about 570 ps, 70 ps earlier than on the trial view, so the 5% derates take less from every port path. The output queues' inputs (``host_rsp_ready``, ``cpu_rsp_ready``), which failed by 16 to 23 ps before, now meet with 19 ps to spare. Their RTL is unchanged, and they stay the closest paths at the ports.

Global routing started 98,795 tracks over capacity, against 148,644 in the run before, and ended with no edge over. The detailed route closed from 8,681 violations in the first round to none in 138 s, and each ECO round's route in under 7 s.

Figures
-------

Flow timing, setup at the slow corner and hold at the fast corner.

====================================  ========  ==========  =========  ==================
stage                                 WNS (ps)  TNS (ps)    hold (ps)  other
====================================  ========  ==========  =========  ==================
detailed placement (ideal clocks)     +4.4      0           +12.8      61,406 cells
clock tree, after repair              0.0       0           +10.0      latency 283-626 ps
global route, first routes            -55.1     -645.4      -11.2
global route, after two repairs       +12.7     0           +10.2      no overflow
ECO, extracted, before repair         +2.6      0           +9.7       router DRC 0
final                                 +18.9     0           +10.2      router DRC 0
====================================  ========  ==========  =========  ==================

The final layout holds 64,755 cells besides taps and fill, 9,776 of them hold buffers, in 8,736 um\ :sup:`2`, and the core is 66% used with the macros. The lower figure of the clock latency is the partitions' clock pins, whose own trees add the rest.
