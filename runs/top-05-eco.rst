Top ECO on the extracted wires
==============================

After the first clean detailed route, extraction showed setup at the slow corner 67 ps worse than the global routes had (-82.4 ps, TNS -40,283 ps), while hold at the fast corner stayed met (+6.9 ps). The ECO stage (``eco.tcl``) therefore repairs on the extracted wires: setup with a 10 ps margin, hold with a 3 ps margin, detailed placement of the new cells and an incremental global and detailed route of the nets they touched. Two such rounds run in the stage. The first took setup to -16.2 ps with 1,498 hold buffers and a detailed route that closed from 309 violations to none. The second gained 0.1 ps, and a smaller hold margin changed nothing, since the hold buffers that cost the setup were put in before the route.

What is left is a single kind of path, from ``host_rsp_ready`` and ``cpu_rsp_ready`` into the output queue of the same station:

::

   Startpoint: cpu_rsp_ready (input port clocked by clk)
   Endpoint: u_cpu.u_output.entry[2][45]$_DFFE_PP_
     677.48  clock network delay (propagated), reference register, late
     515.00  input external delay
     hold34328, hold34329 (BUFx6f)          44.2 ps
     _52627_ AND2x4 ... _55052_ AND2x4       (pop and the entry's select)
     rebuffer7563 (BUFx12f, fanout 10), hold26555 (BUFx12f, fanout 9)
     _55099_ AO32x1, hold34353, hold34354    67.8 ps
     599.19  clock network delay (propagated), capture register, early
   -16.10   slack (VIOLATED)

In ``xbar_station_output`` the pin drives ``pop = valid[0] & rsp_ready``, which selects the next value of every entry of the three-entry output queue, about 290 flops, in the same cycle. Of the 938 ps period, the budget leaves 395 ps inside after the 515 ps outside and the 28 ps of uncertainty. The 5% derates on 640 ps of clock latency take another 78 ps between the reference register and the queue, since a port path gets no credit for a common clock path. The same derates ask for 35 ps of hold at the fast corner (input minimum delay 0), which the hold buffers give at 2.5 times the cost at the slow corner. The NAND, LDPC and DRAM ports have smaller outside budgets and meet.

Moving the queue's 838 flops one level up the clock tree, 20 ps earlier, gained 4.6 ps before hold repair and broke hold by 37.7 ps at the scan inputs and reorder macros that they feed, so it was left out. The fix belongs in the RTL: the plan expects ``P_rsp_ready`` to be sampled by a flop at the pins, and the output queue then pops a cycle later (the queue's depth of three was sized for that).

Figures
-------

Flow timing with the extraction rules of the platform, setup at the slow corner, hold at the fast corner.

=====================================  ========  ==========  =========  =============
stage                                  WNS (ps)  TNS (ps)    hold (ps)  router DRC
=====================================  ========  ==========  =========  =============
detailed route, extracted              -82.4     -40,283.3   +6.9       0
ECO, first round                       -16.2     -1,631.4    +13.6      0 (from 309)
ECO, second round                      -16.1     -1,578.3    +13.6      0 (from 122)
ECO with a 3 ps hold margin            -16.2     -1,581.0    +9.9       0
sign-off timing of the same layout     -22.8     -7,630      +13.9      not run
=====================================  ========  ==========  =========  =============

The sign-off's timing (``--only timing``, slow and fast corners with its own extraction) agreed on the path and found 1,057 of 24,601 ends missing, all from these two pins. It also failed ``port_buffers`` (61 ports with no buffer at the pin) and ``min_period`` at the partitions' clock pins (-27.9 ps), the latter from the trial tree's view. The next run puts a buffer on every port and uses the routed partition's views (see "Top on the routed partition").
