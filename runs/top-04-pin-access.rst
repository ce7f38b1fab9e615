Top detailed route: pin access
==============================

Three things stopped the detailed router of the top. Each was fixed in the flow, and the last route ended with no violation in 182 s on four threads.

Partition pins off track
------------------------

The first route stopped before routing:

::

   [ERROR DRT-0073] No access point for u_bank2/ret_valid[0] (xbar_bank). 2152 pins have none
   (xbar_bank/clk FS: 1, xbar_bank/clk S: 1, xbar_bank/req_bank[0] FS: 1, ...)

All 2,152 are the M4 pins of ``u_bank2`` (MX) and ``u_bank3`` (R180), the copies mirrored about x, and the floorplan had warned that they were 8 nm off the top's tracks. The partition's M6 pins sit on its M6 tracks (4.048 um for ``req_data[0]``) and its M4 pins on its M4 tracks (4.140 um for ``req_data[1]``). The two differ by 92 nm, which is 4 modulo 8, and a copy mirrored about x can have both layers on the top's tracks only if that difference is a multiple of 8 nm. The floorplan therefore gives the lower row of partitions M4 tracks of their own phase (20 nm against 12 nm above), changing in the 5.9 um gap between the rows, where the two track patterns stand 88 nm apart. All 1,076 M4 pins of every copy are now on a track. The partition's floorplan check reports the same residue (``mirror_tracks``), and once the partition puts its M4 and M6 pins on a common 8 nm grid the lower phase becomes the upper one again by itself.

The DRAM pins against the notch
-------------------------------

The second route left 2,189 violations after five rounds and gave up:

::

   Violations left: 394 Metal Spacing on M4, 302 Lef58SpacingEndOfLine on M5, 296 Short on M5,
   294 Lef58SpacingEndOfLine on M7, 294 Short on M7, 262 Short on M4, ...
     108 at ( 247.64 123.66 ) - ( 249.16 123.66 ): an obstruction takes the tracks

The 294 DRAM pins stand on the notch's top edge, on M5 and M7, and both the floorplan's obstructions over the notch and those that the tool makes for a die that is not a rectangle reached that edge, so that each pin touched an obstruction. On the vertical layers the obstructions now stop 0.1 um below the edge. The horizontal layers keep theirs up to it, so no wire can run along the edge outside the die.

Reorder macro pins
------------------

The other 600 violations lay on the pin edges of five reorder macros (both of ``u_cpu`` and ``u_dram`` and ``u_nand1.u_rob_ram0``). The macro's M4 signal pins are 24 nm squares at its edge, and its M4 supply stripes start 24 nm further in, some at the same height as a pin. Where an M5 track crosses a pin, the router reached it with a via from M5, whose M4 overhang shorted the stripe:

::

   Short net:_13739_ net:VDD 133.2080 3.0320 133.2440 3.0560    (u_nand1.u_rob_ram0, rdata_out[13])

An obstruction on M5 over each reorder macro's pin edge, from one track outside to 0.1 um inside, leaves the router the planar way in on M4, which it already took at the other seven macros. It is made in the detailed routing stage.

Figures
-------

==========================================  ===================================  ======================
run                                         stopped or left                      routing time (wall)
==========================================  ===================================  ======================
partition pins off track                    DRT-0073, 2,152 pins without access  under a minute
M4 in two phases                            2,189 violations after 5 rounds      82 s
floorplan's notch cut back, macro pins      588 violations, all at DRAM pins     175 s
tool's notch obstructions cut back too      0 violations                         182 s
==========================================  ===================================  ======================

One short among supply wires of cells, which the router does not count, is left for the sign-off's routing check.
