Top global route: detours in the spine
======================================

The spine between the partitions carries the hub's request lanes to all four partitions and their return lanes back, about 7,000 connections to pins that fill every second M4 and M6 track along 103 um of each partition's edge. The first global route of the top started far over capacity there and spent all its rounds moving wires out of the hub's region:

::

   [INFO GRT-9038] Overflow of the first routes: 168930 tracks on 40484 gcell edges, 21067 edges short of tracks.
   [INFO GRT-9011] Tightest area (185.8, 327.2) (188.1, 329.5) um: 105% of what detailed routing can fill

Setup on the first routes was -56.6 ps. Repair then added 1,397 buffers and 3,651 hold buffers, and the incremental route that followed moved many lanes onto detours, so that the routed result was 60 ps worse than the estimate it had been repaired on:

::

   u_hub.lane_data[407] -> u_bank1/req_data[407]
     load_slew11082 (BUFx3)   84.2 ps   32.1 fF
     load_slew12158 (BUFx6f) 200.9 ps   (wire and cell)
   -114.39   slack (VIOLATED)

A second round of setup and hold repair on the final routes, inside another incremental route, took this back to -16.5 ps. It stays in the stage.

The overflow that remained (one or two gcell edges) lay in the column of gcells next to the partitions' pins, and the router's capacity cut of a quarter on every layer was the reason that the first routes were so far over. The detailed router later closed the whole top with no violation in 182 s, so the cut is now 0.15 on M2 to M7 and 0.10 on M4 and M6, the layers of the partitions' pins. With that the global route ended with no edge over capacity.

The results of global routing vary by up to 100 ps from one run to the next on small changes of the floorplan, because the same few lanes take different detours. The clock tree also drifts there: at the clock tree stage every station's registers had a mean latency within 5 ps of the others, while on the global routes the host and CPU stations at the top edge were 35 ps later than the stations at the bottom edge, and the weight copy 60 ps later. The repair on the extracted wires in the ECO stage takes up what is left.

Figures
-------

Global route stage after repair. Setup at the slow corner, hold at the fast corner.

==========================================  ========  ==========  =========  ====================
run                                         WNS (ps)  TNS (ps)    hold (ps)  overflow at the end
==========================================  ========  ==========  =========  ====================
one repair, cut 0.25                        -114.4    -1,488.5    +10.2      2 gcell edges
second repair on the final routes           -16.5     -30.0       +10.1      2 gcell edges
cut 0.15, and 0.10 on M4 and M6 (rerun)     -115.0    -32,225.7   +2.1       none
==========================================  ========  ==========  =========  ====================

The last row is a run with a new floorplan (the M4 phases in "Top detailed route: pin access"), whose failing ends were the input ports that pop the output queues of the host and CPU stations, described in "Top ECO on the extracted wires".
