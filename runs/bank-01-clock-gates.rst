Partition clock tree: clock gates clocked too early
===================================================

The first clock tree of the partition missed setup at the slow corner by 234.8 ps before repair and by 119.2 ps after it. Every failing endpoint was the enable of a clock gate, reached from an input port through the slot's load decode or, for the return lanes, from ``ret_take``.

::

   Startpoint: req_shared[2] (input port clocked by clk)
   Endpoint:   g_shared[2].g_slot[2].u_slot.u_data_gate.u_cell (rising clock gating-check end-point)
     383.4 source latency  u_unit3.g_port[2].g_slot[1].u_slot.write$_DFF_P_/CLK
    -134.8 target latency  u_unit3.g_port[2].g_slot[1].u_slot.u_data_gate.u_cell/CLK
     -70.5 library setup time
    -119.2 slack (VIOLATED)

Cause
-----

Each slot has one gate for its 128 data registers, and each return lane one for its 139. The placer spreads these registers over the partition, up to 100 um each way, because each bit sits with its own SRAM write select and return select. The tree builder then puts a branch of three or four levels under each gate, and the gate is clocked about 250 ps before its registers. The port budgets count from the registers' mean clock arrival, so an enable from an input has 0.36 ns less those 250 ps and the gate's 70 ps setup time. No repair can meet that.

Fix
---

The clock tree stage splits each gate into copies before the tree is built. The registers of a gate are halved across their longer side until each group holds at most 16 registers within 50 um, and each group gets its own copy of the gate at its centre, on the same enable, test enable and clock. The 138 gates became 746. The tree builder still puts one buffer under each copy, so the copies are clocked about 100 ps before the registers, against 250 before. A split into groups of 8 within 25 um (1,587 copies) was worse, at -279 ps before repair, because the enables then fan out to so many copies that their own buffering eats the gain. A copy of a larger size (ICGx2, ICGx3) changed nothing, since the buffer under it stays.

SLVT cells are free to repair from this stage on. The remaining misses are all on these enables, which need the faster cells.

The SRAM clock pins were first taken off the clock net during the build and put on a leaf buffer afterwards. The nearest leaf of the ungated tree lay 133 to 153 um from the pins, since the channel between the macro columns holds no registers, and hold before repair fell to -112 ps at the fast corner. The tree builder itself hangs the SRAM pins on the register tree, 5 to 11 ps from the registers' mean at both corners, so the pins now stay on the net, and the stage fails if any is more than 25 ps from that mean.

Figures
-------

Clock tree stage, setup at the slow corner after repair, hold at the fast corner after repair. In the second row the first group of each gate still stayed on the gate's old place, which was mended for the third.

=======================================  ===========  ==========  ===============  ==========
tree                                     WNS (ps)     TNS (ps)    hold WNS (ps)    gates
=======================================  ===========  ==========  ===============  ==========
one gate each, RVT and LVT               -119.2       -7,925.0    +4.6             138
copies of 16 within 50 um, RVT and LVT   -47.0        -11,390.1   not repaired     746
copies of 16 within 50 um, with SLVT     -11.0        -232.4      +10.0            746
=======================================  ===========  ==========  ===============  ==========

Open
----

The enables still miss by 11 ps here and by about 22 ps on the global routes. What is left comes from the structure: an input decoded into a gate enable has the gate's setup time and its early clock to pay out of the 0.36 ns inside budget. Registering the load decision, or gating only the read side of a slot, would remove these paths from the input budget. That is a change of the RTL.
