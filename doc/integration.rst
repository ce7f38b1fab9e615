Integration
===========

The crossbar is delivered as one hard block, ``xbar``, with an L-shaped outline of 493.24 x 494.64 um less a notch of 211.63 x 123.66 um at its lower-right corner, as routed (runs, top-11, unchanged by the ECO of release 1.1, run eco-02, and by release 1.2, run power-04). The notch is left for the DRAM PHY and its bumps, and holds none of the block's cells, wires or straps. The block uses every layer up to M9, so the parent routes nothing across it. The plan's first figure was 340 x 496 um. The partition came out of synthesis wider than planned and is sized for 48% utilization after routing (210.55 um against 135 um), and the outline follows from it by the derivation in Plan, section Floorplan. It is fixed with the RTL, which is frozen at commit ``b7c8518``.

.. table:: Outline, with the origin at the lower-left corner

   ==========  ================  ==========
   region      x (um)            y (um)
   ==========  ================  ==========
   bounding    0 to 493.24       0 to 494.64
   notch       281.61 to 493.24  0 to 123.66
   ==========  ================  ==========

The abstract view is the bounding rectangle with its obstructions over the L only, so the notch stays open to the parent's cells and wiring. ``make views`` checks every obstructed layer of both abstracts against the outline of the routed DEF, and ``make check-abstract-cases`` shows the check failing on an abstract whose obstructions cover the notch on every layer, on M9 alone, or leave the upper arm open on M4.

Release 1.1
-----------

Release 1.1 adds the read-only ``STATUS`` register at 0x018 (Interface, section Status register), made as a functional ECO on the routed top of release 1.0. For the parent nothing else changes: the pins, their order and shapes, the outline, the notch, the supplies and the power grid are those of release 1.0, and the sign-off's ``[frozen]`` check holds the ECO's top to them. The partition is the same build, with the same GDS and views. Firmware that reads 0x018 on release 1.0 gets 0 with ``apb_pslverr`` high.

Every view of the top changes with the ECO: the GDS, the abstract (the same pins and obstructions on the same outline), the Liberty views, the netlist, the SPEF and the plain SDCs. The scan chains gain the new flops (chain 0 two, chains 1 and 2 four, chain 3 two and chain 4 ten), and each keeps its inversion. Releases 1.0 and 1.1 are rebuilt from their own commits (section Rebuilding).

Release 1.2
-----------

Release 1.2 implements both levels again from one RTL, with the ``STATUS`` register of release 1.1 merged into it and a clock gate in front of each bank SRAM's clock and each reorder macro's write clock (Plan, section Power). For the parent the boundary does not change. The outline, the notch, the pins, their order and shapes, the supplies and the power grid are release 1.1's, and both abstracts equal release 1.1's line for line (runs/views-4.txt). The top's pins are placed from a table of release 1.1's routed top.

Every other view of both levels changes: the GDS, the Liberty views, the netlists, the SPEF and the plain SDCs. The clock reaches the top's registers later, 605.4 ps at the slow corner on average on run power-04 against 557.6 ps in release 1.1, and the Liberty views carry the new arcs. The scan chains keep their lengths to within three flops, and three of them change their inversion (section Scan). The subsystem draws 320.36 mW on the workload against 368.1 mW in release 1.1 (run power-04). The gain is in the memories' clock pins, and it rests on the macros' views, which charge the clock energy on every edge.

Keep-outs
---------

The notch is for the DRAM PHY and its bumps. The block places no cell, wire, strap or pin inside it, and its own placement and routing blockages cover it on every layer. The 294 ``dram_*`` pins sit on the notch's top edge at its west end (M5 and M7, positions in the pin table below), so the PHY must keep a corridor below them free for its wires to the pins. Above the notch, inside the block, the DRAM channel (11.76 um between the notch and ``u_bank3``) carries those wires to the DRAM station. The channel is part of the block, and the parent must place and route nothing over it. The block uses every layer up to M9 across the whole L, so the parent routes nothing across the block.

Pins
----

Every input goes to a flop at the pins and every output comes from one. The ports themselves are specified in Interface. The measured pin positions are in the generated tables at the end of these notes.

======================================  ====================================================================================================  ====  ======
edge                                    ports                                                                                                 pins  layers
======================================  ====================================================================================================  ====  ======
top                                     ``host_*``, ``cpu_*``                                                                                 588   M5, M7
bottom, left of the notch               ``nand0_*``, ``nand1_*``, ``ldpc_*``                                                                  882   M5, M7
top edge of the notch, at its west end  ``dram_*``                                                                                            294   M5, M7
left, in the band below the partitions  ``apb_*``, ``apb_pclk``, ``apb_presetn``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``  96    M4, M6
======================================  ====================================================================================================  ====  ======

The budgets below are those that the top's constraints set. The requester and APB budgets are the specification's, and ``scan_in`` and ``scan_out`` take the DRAM port's in ``func``. The APB row holds the bus signals, not ``apb_pclk`` or ``apb_presetn``. Each budget is the part of the clock period that lies outside the block, from the parent's flop to the pin for an input and from the pin to the parent's flop for an output. The block's constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

====================================  ===================  ==================================================================================================
ports                                 mode                 budget in and out (ns)
====================================  ===================  ==================================================================================================
``host_*``, ``cpu_*``                 ``func``             0.515
``nand0_*``, ``nand1_*``, ``ldpc_*``  ``func``             0.420
``dram_*``                            ``func``             0.330
``apb_*``                             ``func``             4.5, on ``apb_pclk``
``scan_in``, ``scan_out``             ``func``             0.330, bits 3:0 on ``clk`` and bit 4 on ``apb_pclk``
every port above                      ``shift``            4.0
``rst_n``, ``apb_presetn``            ``func``, ``shift``  no input delay; inside, the pin to its synchronizer's first flop is held to 0.938, with no hold check
``scan_en``                           ``func``, ``shift``  none: held at 0 in ``func`` and 1 in ``shift`` by case analysis
====================================  ===================  ==================================================================================================

Clocks and resets
-----------------

``clk`` runs at 1.066 GHz (0.938 ns) in functional operation. It is the DFI 1:2 clock of the LPDDR4X-4266 buffer, and every requester port is synchronous to it, so each requester must take ``clk`` itself, or its phase, at the boundary. ``apb_pclk`` runs at 100 MHz and is asynchronous to ``clk``. In scan shift both clocks run at 100 MHz and stay asynchronous to each other. The block's Liberty views include the insertion delay of each clock to the port flops, against which the parent balances its tree. The measured insertion delay and skew at the port registers are in the generated tables below. At the slow corner ``clk`` reaches its 4,382 port registers 632 ps after the pin on average, with 35 ps of skew among them.

``rst_n`` and ``apb_presetn`` are active low and asynchronous at the pins, and each is synchronized inside by two flops. Each clock must run while its reset is low, and a reset must span at least one rising edge of its clock. Either clock may stop while its reset is high: the logic on it waits and loses nothing, and the weight load's bound counts from the restart. The two resets are independent, and no order between them is required. At power-up both can be asserted together and released in either order, and the core loads the APB registers' weights after whichever reset ends last (Interface, section Resets).

``rst_n`` alone resets everything on ``clk``. From the eighth rising edge of ``clk`` after the first one that samples ``rst_n`` low, ``P_req_ready`` and ``P_rsp_valid`` are low at every requester port until the core leaves reset, requests and responses in flight are dropped, and write beats not yet written are lost however early they were accepted. ``P_req_ready`` rises at all six ports on one edge, the 18th to 32nd rising edge after the first one that samples ``rst_n`` high. The APB registers keep their values. ``apb_presetn`` alone returns every weight register to 1, while traffic at the requester ports goes on and the core loads the default weights within 120 ``clk`` cycles of the first rising edge of ``apb_pclk`` that samples ``apb_presetn`` high. The parent's APB master must keep ``apb_psel`` low while ``apb_presetn`` is low and at the first three rising edges of ``apb_pclk`` that sample it high: the block's APB logic is still in reset then, and a transfer begun in that time is never answered, so the bus hangs until the next APB reset (Interface, section APB reset alone).

Scan
----

``scan_en`` is 0 in functional operation and 1 to shift every chain. Scan is full, with five chains and no compression.

======  ============  =================================  ======  ===========  ==========================================================================
chain   clock         ports                              flops   inverting    contents
======  ============  =================================  ======  ===========  ==========================================================================
0       ``clk``       ``scan_in[0]`` to ``scan_out[0]``  16,619  yes          partition ``u_bank0`` (14,137 flops) and a quarter of the spine
1       ``clk``       ``scan_in[1]`` to ``scan_out[1]``  16,620  no           partition ``u_bank1`` and a quarter of the spine
2       ``clk``       ``scan_in[2]`` to ``scan_out[2]``  16,619  yes          partition ``u_bank2`` and a quarter of the spine
3       ``clk``       ``scan_in[3]`` to ``scan_out[3]``  16,619  yes          partition ``u_bank3`` and a quarter of the spine
4       ``apb_pclk``  ``scan_in[4]`` to ``scan_out[4]``  89      yes          the APB registers and the other ``apb_pclk`` flops
======  ============  =================================  ======  ===========  ==========================================================================

Chains are shifted at 100 MHz on both clocks, and the ``shift`` constraints give ``scan_in`` and ``scan_out`` 4.0 ns outside the block. The scan flops have only an inverted output, so a chain with an odd number of inversions delivers its data inverted at ``scan_out``. The table gives release 1.2, traced and shifted on the routed netlists of runs power-02 and power-04, with the same lengths and inversions (runs/checks-10.txt, runs/checks-11.txt). Release 1.0's chains were 16,616, 16,617, 16,616, 16,616 and 79 flops long, with only chains 1 and 4 inverting (runs/checks-8.txt), and release 1.1's ECO top had 16,618, 16,621, 16,620, 16,618 and 89 flops with the same inversions as release 1.0 (runs/checks-9.txt).

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its pins are the M9 straps, 1.6 um wide at a pitch of 10.8 um for each net (45 for ``VDD`` and 46 for ``VSS``), and the parent connects to them. Below them the grid has M8 (horizontal, 1.6 um) and M7 (vertical, 0.544 um) straps at the same pitch, an M5 and M6 mesh at a pitch of 5.4 um outside the partitions, M5 straps at a pitch of 1.08 um over each reorder macro, and the M1 and M2 rails. Each partition is fed over its own M6 pins. The specification's static drop limit of 3% per rail is taken inside the block, 1% in the partitions and 2% at the top, measured from the M9 pins, so the parent's own drop to those pins must be budgeted on top of it. The sign-off measured 0.40% (``VDD``) and 0.42% (``VSS``) in the partition and 1.06% (``VDD``) and 1.36% (``VSS``) at the top on run power-04 (release 1.1: 0.46% and 0.37% in the partition, 1.32% and 1.56% at the top), with ideal supplies at every M9 pin shape. At full rate the 28 macros are counted at 110 mW (16 bank macros at 5 mW and 12 reorder macros at 2.5 mW). The power of the cells comes from the activity of the testbench's workload run.

Timing from the views
---------------------

The top was timed from its own Liberty views, as one instance in a parent netlist with the plain SDC of the corner, in a session that reads nothing else of the block. Its worst setup and hold there are within 0.5 ps of the port paths of the routed top under the same SDC and the flow's parasitics (16.2 ps against 15.9 ps of setup at the slow corner for release 1.2, 21.3 against 21.8 for release 1.1, and 22.0 against 22.4 for release 1.0). The sign-off's figures (release 1.2: run power-04, runs/xbar-signoff-2.txt, in runs/signoff.csv; release 1.1: run eco-02, runs/eco-signoff-1.txt; release 1.0: run top-11, runs/top-release-1.txt) are lower because they cover every path inside the block and the sign-off's own extraction, with via resistance. The views show boundary paths only, so the parent must not read their slack as the block's sign-off.

The Liberty views are written in ``func`` with ``scan_en`` held at 0, so they have no arcs through the scan chains. Shift timing of the scan ports in a parent must therefore come from the ``shift`` SDC and the block's own sign-off, which met shift at every corner (runs/xbar-signoff-2.txt).

Views
-----

``make views`` builds every view of both levels of release 1.2 from their final routed databases into ``build/xbar_bank/views`` and ``build/xbar/views``. The views of release 1.2 come from run power-04, built from commit ``38a2633`` (runs/views-4.txt; run power-02's, from ``e457095``, in runs/views-3.txt), and the generated figures below are of them. Release 1.1's views came from commit ``9bdd383`` (runs/views-2.txt, and again in runs/rebuild-1.txt) and release 1.0's from commit ``184b682`` (runs/views-1.txt). Each step has a content hash like the layout stages, so a view is written again only when an input changes.

.. list-table::
   :header-rows: 1

   * - file (``xbar``, and ``xbar_bank`` alike)
     - contents
   * - ``xbar.gds``
     - the routed top with the four partitions' GDS merged in (the partition's own GDS for ``xbar_bank``)
   * - ``xbar.lef``
     - the abstract: pins, and obstructions on every used layer over the L only
   * - ``xbar_ss.lib``, ``_tt``, ``_ff``
     - timing models at the slow, typical and fast corners in ``func``, each written in a session of its own from the SDC without ``set_driving_cell``
   * - ``xbar.v``
     - the routed netlist, with the scan chains stitched and without fill
   * - ``xbar.spef``
     - the flow's extraction of the routed block (top-level nets only for ``xbar``)
   * - ``xbar_ss.spef``, ``_tt``, ``_ff``
     - links to ``xbar.spef``, one name for each corner
   * - ``xbar_func_ss.sdc`` and so on
     - the block's constraints in plain numbers, one file for each mode (``func``, ``shift``) and corner

The kit has one set of extraction rules with one corner, so the flow's extraction gives one SPEF, and it stands for all three corners. The flow extracts without via resistance. The sign-off command extracts the layout once more with its own via resistances (17.2 ohm a cut on V1 to V3, down to 6.3 on V8 and V9) and uses that one file at every corner, so its per-corner files are identical copies. The Liberty views are timed on the flow's SPEF. A parent that needs the sign-off's parasitics takes them from the sign-off run's ``parasitics`` folder.

The project's SDC counts its port budgets from the mean clock arrival at the registers, through the sign-off command's helper. The plain SDC resolves that reference: at each corner the helper's reference register is found on the routed database with its parasitics, and each input delay becomes the budget plus that register's late (``-max``) or early (``-min``) clock arrival, and each output delay the budget less its early (``-max``) or late (``-min``) arrival. The delays then count from the clock at the block's clock port, as the Liberty views do, and the file reads in any timer without the helper. Because the arrival differs by corner, the plain SDC comes in one file for each mode and corner, to be read with the Liberty view of the same corner. Values are in ps and fF, and each file names its reference register and arrivals in its header.

Each plain SDC is read again in a fresh session on the routed database, without the helper, and its port slacks are compared with those under the project's SDC. With the timer's clock reconvergence credit switched off in both sessions, every port of both levels agrees within 0.01 ps in both modes and at every corner. With the credit on, inputs still agree, but outputs lose the credit that the project's SDC takes for the clock path shared with its reference register, up to 66.7 ps at the top of release 1.2 (54.2 ps at release 1.1 and 59.7 ps at release 1.0) and 49.6 ps in the partition (25.3 ps before). That credit is a property of the reference register rather than of the parent's flop, so the plain SDC is the more honest one for the parent, and the check holds it to never being more optimistic.

The bank and reorder macros have typical timing views only. Every figure that rests on them is an estimate, including the timing arcs of both levels' Liberty views that pass through a macro (the partition's macro paths and therefore its views at every corner), the timing of paths into and out of the macros, the macros' power, and the top's slack figures above.

Rebuilding
----------

.. list-table::
   :header-rows: 1

   * - command
     - what it rebuilds
   * - ``make views``
     - every view of both levels of release 1.2, the abstracts' check against the outlines and the plain SDCs' slack check
   * - ``git checkout 9bdd383``, then ``make signoff`` and ``make views``
     - release 1.1, with the top as changed by its ECO, in a checkout of its own commit
   * - ``git checkout 184b682``, then ``make signoff SIGNOFF_RELEASE=1`` and ``make views``
     - release 1.0 as released, in a checkout of its own commit
   * - ``make bank-views``
     - the partition's abstract and Liberty views
   * - ``make xbar-views``
     - the top's abstract, Liberty views, netlist and SPEF
   * - ``make bank-gds``
     - the partition's GDS
   * - ``make xbar-gds``
     - the top's GDS with the partitions merged
   * - ``make check-abstract``
     - the abstracts against the routed outlines
   * - ``make check-abstract-cases``
     - the abstract check on three spoilt abstracts, each of which must fail
   * - ``make integration-figures``
     - the figures below (``doc/integration_figures.rst``), from the views and the top's sign-off report

``make integration-figures`` reads the sign-off report of the top from ``INTEGRATION_SIGNOFF`` (by default the top's whole sign-off run) and names the runs given in ``INTEGRATION_RUNS``. It writes the tables below again from the build, so they follow a new build without hand edits.

Measured figures
----------------

.. include:: integration_figures.rst
