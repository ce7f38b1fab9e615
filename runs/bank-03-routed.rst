Partition routed: the take path into the return lane gates
==========================================================

The partition was carried from its placed database to GDS on the RTL that registers every request lane at the pins and gives each port four shared slots. That RTL arrived while the route was under way, and the flow was run again from synthesis on it. The figures below are all from that RTL. The placed database had 61,241 cells at 50.1% of a 189.65 x 176.04 um die, and met setup at the slow corner by 21.3 ps on ideal clocks.

Route
-----

The clock tree split the 150 clock gates into 840 (690 copies), as in "Partition clock tree: clock gates clocked too early". The tree reached the registers in 315.8 to 341.1 ps at the slow corner, and the four SRAM clock pins lie 3.5 to 11.6 ps before the registers' mean at both corners. The global route ended without overflow, still with the router's warning of a crowded region beside the pins (143.6, 41.0 um, 120% of what detailed routing can fill, 8.2% of the die). The detailed route ended with no marker in 260 s.

The detailed route's first report showed setup met by 50.8 ps and hold failing by 23.8 ps. It had timed the design without wires: this version of the router hands an extraction to the timer only once it is read back from a SPEF, so the stages now write the SPEF and read it again before they report. The real figures on the first RTL were -9.8 ps of setup and +8.9 ps of hold at the fast corner.

ECO
---

The ECO stage repairs setup with a 5 ps margin and hold with half the earlier margin on the extracted wires, legalizes, removes the wires of the 2,758 nets whose cells changed or moved, and routes them again. It fixed hold at the fast corner (6.6 to 10.1 ps) with 947 hold buffers and cleared the SRAM write data paths, but not the take path, where repair gained less than it cost:

::

   Startpoint: ret_take[5] (input port clocked by clk)
   Endpoint:   u_return.g_port[5].u_lane_gate.u_cell_copy288 (rising clock gating-check end-point)
     326.0  reference register's clock, so ret_take is at the pin at 926.0
      19.7  input10005/Y     BUFx6f_ASAP7_75t_SL   port buffer
       8.3  remap11679/Y     INVx5_ASAP7_75t_SL
      13.7  remap12874/Y     AOI21x1_ASAP7_75t_SL  load decision
      80.5  load_slew12293 .. rebuffer12712        one buffer and four inverters to the lane's 9 gate copies
    1076.1  data arrival time
     220.6  gate's clock, 105 ps before the reference register
     -28.0  clock uncertainty
     -65.3  library setup time
     -10.8  slack (VIOLATED)

The eleven failing ends are all enables of the return lane gates of ports 1, 4 and 5. The take path has 0.31 ns inside the partition. A clock gate takes out its setup time (65 ps at the slow corner) and its early clock (105 ps), and the lane's 139 registers lie over 80 to 100 um, since each sits by its return select, so the enable has to reach nine gate copies. No layout change found so far closes this. Loading the return lane with a data enable (a held mux in front of its registers) in place of the clock gate would give the path a register's check at the registers' own clock.

Figures
-------

Setup at the slow corner, hold at the fast corner, after each stage's repair.

=====================  ========  ========  ===============  ========  ========  ===========
stage                  WNS (ps)  TNS (ps)  hold WNS (ps)    overflow  markers   utilization
=====================  ========  ========  ===============  ========  ========  ===========
placed, ideal clocks   +21.3     0         not timed        none      none      50.1%
clock tree             -27.9     -774.9    +10.0            none      none      52.3%
global route           -31.0     -921.2    +10.0            0         none      52.8%
detailed route         -9.9      -59.8     +6.6             0         0         52.8%
ECO, final             -10.8     -63.1     +10.1            0         0         53.0%
=====================  ========  ========  ===============  ========  ========  ===========

The final layout has 70,337 cells without taps and fill, 8.2% of them SLVT, and every row is filled (1,270 rows, no gap).

Checks of the flow
------------------

The equivalence target proves the placed netlist equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` left out. It was seen to fail on a copy of the placed netlist with one AND2 changed to an OR2 (11,523 points differ). On the routed netlist it ended with no answer after 900 s, because the checker found no partner for the clock gate copies and asked for the reset to be named; the sign-off's own equivalence check passed on that netlist.
