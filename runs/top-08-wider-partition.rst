Top routed on the wider partition
=================================

The top was built again from synthesis on the views of the partition whose outline is sized for 48% after routing (runs, bank-05), with the RTL of ``b7c8518``. The partition is 20.9 um wider, so the die grows from 451.44 to 493.24 um across, and the notch from 190.73 to 211.63 um, at the same height of 494.64 um. The spine stays 69.98 um wide, and the column gaps (5.92 um) and the DRAM channel (11.76 um) keep their widths.

Global routing left one track over capacity on one edge, which the detailed route cleared. Timing on the rerouted global wires was the worst of the run, -95.2 ps at the slow corner, all of it from ``host_rsp_ready`` into the output queue of the host station:

::

   515.00 1280.16 v input external delay
   ...
   -95.25   slack (VIOLATED)    u_host.u_output.entry[1][77]$_DFFE_PP_/D

The path crosses four hold buffers, and its capture register is clocked 80 ps ahead of the mean arrival (765 ps) from which the input's delay counts. The detailed route and two ECO rounds then brought setup to +3.5 ps, still on the same path. This path has the least margin of the top and has failed a sign-off before (runs, top-05). Timing the final layout at both corners showed that the hold buffers on the path are not needed as placed:

::

   hold35942 hold slack through 21.602111
   hold26757 hold slack through 21.602111
   hold27161 hold slack through 26.958557
   hold27162 hold slack through 26.958557

A BUFx6f costs about 10 ps at the fast corner and 20 ps at the slow one. The ECO stage now ends with a trim. On every setup path under the 10 ps margin it takes out the hold buffer with the most hold slack through it, where that slack is at least the 3 ps hold margin plus twice the buffer's own delay, and never a second buffer on a path that already lost one. A third repair round on the rerouted wires follows. The trim took out 36 buffers, and setup rose to +9.4 ps with hold unchanged at +9.7 ps. The worst setup path is now ``cpu_req_hdr[2]`` into the CPU station's issue head.

Figures
-------

Flow timing, estimated wires up to the global route and extracted after it.

==========================  ==============  ===============  ===============  ==========
stage                       setup WNS (ps)  setup TNS (ps)   hold WNS (ps)    markers
==========================  ==============  ===============  ===============  ==========
clock tree                  +0.8            0                +10.0
global route                -31.6           -9,937           +10.2
global route, rerouted      -95.2           -27,903          +1.1
detailed route              -16.9           -1,620           +9.7             0
ECO, two rounds             +3.5            0                +9.7             0
trim of 36 hold buffers     +10.0           0                +9.7             0
ECO, third round            +9.4            0                +9.7             0
==========================  ==============  ===============  ===============  ==========

The layout before the trim had 69,077 cells, none SLVT. The partitions' internal paths are timed only by their Liberty views here, and their paths to the SRAMs rest on typical-only macro views and are estimates. Flat timing across both levels and the sign-off runs are recorded separately.
