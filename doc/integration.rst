Integration
===========

The crossbar is delivered as one hard block, ``xbar``, with an L-shaped outline of 493.24 x 494.64 um less a notch of 211.63 x 123.66 um at its lower-right corner, as routed (runs, top-10). The notch is left for the DRAM PHY and its bumps, and holds none of the block's cells, wires or straps. The block uses every layer up to M9, so the parent routes nothing across it. The plan's first figure was 340 x 496 um. The partition came out of synthesis wider than planned and is sized for 48% utilization after routing (210.55 um against 135 um), and the outline follows from it by the derivation in Plan, section Floorplan. It is fixed with the RTL, which is frozen at commit ``b7c8518``.

.. table:: Outline, with the origin at the lower-left corner

   ==========  ================  ==========
   region      x (um)            y (um)
   ==========  ================  ==========
   bounding    0 to 493.24       0 to 494.64
   notch       281.61 to 493.24  0 to 123.66
   ==========  ================  ==========

The abstract view is the bounding rectangle with its obstructions over the L only, so the notch stays open to the parent's cells and wiring.

Pins
----

Every input goes to a flop at the pins and every output comes from one. The ports themselves are specified in Interface.

======================================  ====================================================================================================  ====  ======
edge                                    ports                                                                                                 pins  layers
======================================  ====================================================================================================  ====  ======
top                                     ``host_*``, ``cpu_*``                                                                                 588   M5, M7
bottom, left of the notch               ``nand0_*``, ``nand1_*``, ``ldpc_*``                                                                  882   M5, M7
top edge of the notch, at its west end  ``dram_*``                                                                                            294   M5, M7
left, in the band below the partitions  ``apb_*``, ``apb_pclk``, ``apb_presetn``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``  96    M4, M6
======================================  ====================================================================================================  ====  ======

The budgets below are the specification's. Each is the part of the clock period that lies outside the block, from the parent's flop to the pin for an input and from the pin to the parent's flop for an output. The block's constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

======================================  ============  =========================
ports                                   mode          budget in and out (ns)
======================================  ============  =========================
``host_*``, ``cpu_*``                   ``func``      0.515
``nand0_*``, ``nand1_*``, ``ldpc_*``    ``func``      0.420
``dram_*``                              ``func``      0.330
``apb_*``                               ``func``      4.5, on ``apb_pclk``
``rst_n``, ``apb_presetn``, ``scan_*``  ``func``      0.330
every port                              ``shift``     4.0
======================================  ============  =========================

Clocks and resets
-----------------

``clk`` runs at 1.066 GHz (0.938 ns) in functional operation. It is the DFI 1:2 clock of the LPDDR4X-4266 buffer, and every requester port is synchronous to it, so each requester must take ``clk`` itself, or its phase, at the boundary. ``apb_pclk`` runs at 100 MHz and is asynchronous to ``clk``. In scan shift both clocks run at 100 MHz and stay asynchronous to each other. The block's Liberty view gives the insertion delay of ``clk`` to the port flops, against which the parent balances its tree.

``rst_n`` and ``apb_presetn`` are active low and asynchronous at the pins, and each is synchronized inside. Each clock must run while its reset is low. The two resets are independent, and what each does alone is specified in Interface, section Resets.

Scan
----

``scan_en`` is 0 in functional operation and 1 to shift every chain. Scan is full, with five chains and no compression.

======  ============  =================================  =============================================================================================================
chain   clock         ports                              contents
======  ============  =================================  =============================================================================================================
0 to 3  ``clk``       ``scan_in[k]`` to ``scan_out[k]``  chain k through partition ``u_bankK`` and a quarter of the spine, 16,616 or 16,617 flops, 14,137 of them in the partition
4       ``apb_pclk``  ``scan_in[4]`` to ``scan_out[4]``  the APB registers and the other ``apb_pclk`` flops
======  ============  =================================  =============================================================================================================

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its straps run on M8 (horizontal) and M9 (vertical) over the whole L, at a pitch of 10.8 um, and the parent connects to the M9 straps. The specification's static drop limit of 3% per rail is taken inside the block, 1% in the partitions and 2% at the top, measured from the straps, so the parent's own drop to the straps must be budgeted on top of it. At full rate the 28 macros are counted at 110 mW (16 bank macros at 5 mW and 12 reorder macros at 2.5 mW). The power of the cells comes from the activity of the testbench's workload run.

Views
-----

The Makefile builds every view from a clean checkout.

=========  ========================================================================================
view       contents
=========  ========================================================================================
GDS        the assembled block with the four partitions merged, and the partition alone
LEF        the abstract of the block, and of the partition
Liberty    one view per corner, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C), in ``func``
netlist    the routed Verilog netlist, with the scan chains stitched
SPEF       the extracted parasitics of the routed block, per corner
SDC        the block's constraints, one file for each of ``func`` and ``shift``
=========  ========================================================================================

The bank and reorder macros have typical timing views only. Every figure that rests on them is an estimate, including the timing arcs of the block's Liberty views that pass through a macro, the timing of paths into and out of the macros, and the macros' power.
