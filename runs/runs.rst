Runs
====

Each row is a run that decided something, with its record where it has one. Setup is at the slow corner and hold at the fast one, on estimated wires up to the global route and on extracted wires after it. Area is the utilization of the core by cells, taps and macros. runs/signoff.csv is written by the sign-off command itself (``--record``, in ``make bank-signoff`` and ``make xbar-signoff``) from each whole run that reaches its verdict, and runs/signoff-runs.rst records the whole runs. Figures that time paths into or out of the bank macros rest on their typical-only views and are estimates.

The records made before release 1.0 name commits ``a6a9892``, ``fe49853``, ``1f7be56`` and ``9c580f4``. Those commits are not in the history. Their changes were committed again, under other hashes, as ``7756a8c`` to ``84eaef8``. The release build of ``184b682``, which adds only the release switch of ``make signoff`` to them, rebuilt both levels with every sign-off figure equal, but for rounding, to those records (runs/bank-release-2.txt, runs/top-release-1.txt), and the project's own checks gave the same reports (runs/measure-6.txt, runs/checks-8.txt).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area
   * - bank placed, RTL before the lanes were registered
     - 7_detail_place
     - +19.1
     - 0
     - not timed
     - not routed
     - not routed
     - 50,752 cells, 50.1%
   * - bank clock tree, one gate each (bank-01)
     - 8_clock_tree
     - -119.2
     - -7,925.0
     - +4.6
     - not routed
     - not routed
     - not recorded
   * - bank clock tree, gate copies and SLVT (bank-01)
     - 8_clock_tree
     - -11.0
     - -232.4
     - +10.0
     - not routed
     - not routed
     - 51.7%
   * - bank global route, no capacity cut (bank-02)
     - 9_global_route
     - -21.7
     - -801.9
     - +10.0
     - 0
     - not routed
     - 52.4%
   * - bank global route, a quarter cut (bank-02)
     - 9_global_route
     - -24.9
     - -1,249.2
     - +10.1
     - 3,378 tracks
     - not routed
     - not recorded
   * - bank placed, request lanes registered at the pins (bank-03)
     - 7_detail_place
     - +21.3
     - 0
     - not timed
     - not routed
     - not routed
     - 61,241 cells, 50.1%
   * - bank clock tree (bank-03)
     - 8_clock_tree
     - -27.9
     - -774.9
     - +10.0
     - not routed
     - not routed
     - 52.3%
   * - bank global route (bank-03)
     - 9_global_route
     - -31.0
     - -921.2
     - +10.0
     - 0
     - not routed
     - 52.8%
   * - bank detailed route (bank-03)
     - 10_detail_route
     - -9.9
     - -59.8
     - +6.6
     - 0
     - 0
     - 52.8%
   * - bank ECO, final, first sign-off (bank-03)
     - final
     - -10.8 (sign-off -11.9)
     - -63.1 (sign-off -77.5)
     - +10.1 (sign-off +9.9)
     - 0
     - 0
     - 70,337 cells, 53.0%
   * - bank ECO with the scan_en tree repaired, not yet streamed (bank-03)
     - 11_eco
     - -10.8
     - not recorded
     - +10.1
     - 0
     - 0
     - not recorded
   * - top placed, read enable from the drain entry (top-01)
     - 7_detail_place
     - -19.8
     - -530.9
     - not repaired
     - not routed
     - not routed
     - not recorded
   * - top clock tree, trial tree in the partition view (top-02)
     - clock tree
     - +3.4
     - 0
     - +10.0
     - not routed
     - not routed
     - not recorded
   * - top global route, second repair on the final routes (top-03)
     - global route
     - -16.5
     - -30.0
     - +10.1
     - 2 gcell edges
     - not routed
     - not recorded
   * - top global route, new floorplan, cuts 0.15 and 0.10 (top-03)
     - global route
     - -115.0
     - -32,225.7
     - +2.1
     - 0
     - not routed
     - not recorded
   * - top detailed route, notch obstructions cut back (top-04)
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - top final, extracted, before the ECO (top-05)
     - final
     - -82.4
     - -40,283.3
     - +6.9
     - 0
     - 0
     - not recorded
   * - top ECO, two rounds on extracted wires (top-05)
     - final
     - -16.2
     - -1,577.0
     - +9.9
     - 0
     - 0
     - 9,160 um2 of cells, 66%
   * - top sign-off timing of that layout (top-05)
     - sign-off, timing only
     - -22.8
     - -7,630
     - +13.9
     - 0
     - 0
     - not recorded
   * - top on the routed partition, global route (top-06)
     - global route
     - +12.7
     - 0
     - +10.2
     - 0
     - not routed
     - not recorded
   * - top on the routed partition, final (top-06)
     - final
     - +18.9
     - 0
     - +10.2
     - 0
     - 0
     - 8,736 um2 of cells, 66%
   * - bank routed, return lanes on a load enable (bank-04)
     - final
     - +10.5
     - 0
     - +9.2
     - 0
     - 0
     - 71,427 cells, 53.4%
   * - top routed on the second partition's views (top-07)
     - final
     - +18.6
     - 0
     - +8.6
     - 0
     - 0
     - not recorded
   * - bank, outline sized for 48% after routing (bank-05)
     - final
     - +7.0
     - 0
     - +9.9
     - 0
     - 0
     - 72,613 cells, 48.3%
   * - top on the wider partition, rerouted global wires (top-08)
     - global route
     - -95.2
     - -27,903
     - +1.1
     - 1 track
     - not routed
     - not recorded
   * - top on the wider partition, ECO, two rounds (top-08)
     - final
     - +3.5
     - 0
     - +9.7
     - 0
     - 0
     - 69,077 cells
   * - top-08 with the hold buffer trim and a third ECO round
     - final
     - +9.4
     - 0
     - +9.7
     - 0
     - 0
     - not recorded
   * - flat, bank-05 in top-08 before the trim (runs/flat-timing-2.txt)
     - flat timing, func
     - +27.4
     - 0
     - +3.5
     - as routed
     - as routed
     - as routed
   * - bank whole sign-off on bank-05 (runs/bank-signoff-3.txt)
     - SIGNOFF PASS
     - +6.1
     - 0
     - +9.6
     - as routed
     - 0 counted in 80 windows
     - 48.3%
   * - top whole sign-off on top-08, stopped before its verdict (runs/top-signoff-2.txt)
     - sign-off, through corners
     - -5.7
     - -105.5
     - met
     - as routed
     - not reached
     - not recorded
   * - top-09, port reference read on the wires, port nets kept (runs/top-09-port-reference.rst)
     - final
     - +10.0
     - 0
     - +9.8
     - 4 tracks at global route
     - 0
     - 68,648 cells, 0% SLVT
   * - sign-off slack and electrical alone on top-09 (runs/top-09-port-reference.rst)
     - sign-off, --only slack,electrical
     - +1.4
     - 0
     - +9.8
     - as routed
     - not run
     - as routed
   * - top whole sign-off on top-09 (runs/top-signoff-3.txt)
     - SIGNOFF FAIL: ir, levels
     - +1.4
     - 0
     - +9.8
     - as routed
     - passed in 500 of 2,500 windows
     - 8,865.6 um2 of cells in a core of 138,155 um2
   * - top-10, the reorder macros' own M5 straps (runs/top-10-rob-grid.rst)
     - final
     - +10.9
     - 0
     - +9.9
     - 6 tracks at global route
     - 0
     - not recorded
   * - bank whole sign-off again on this build (runs/bank-signoff-4.txt)
     - SIGNOFF PASS
     - +6.1
     - 0
     - +9.6
     - as routed
     - passed in 80 of 396 windows
     - 48.3%
   * - sign-off slack, electrical and ir alone on top-10 (runs/top-10-checks.txt)
     - sign-off, --only slack,electrical,ir
     - +6.4
     - 0
     - +9.6
     - as routed
     - not run
     - as routed
   * - flat, bank-05 in top-10 on the sign-off's extraction (runs/flat-timing-4.txt)
     - flat timing, func
     - +18.2
     - 0
     - +9.6
     - as routed
     - as routed
     - as routed
   * - top whole sign-off on top-10 (runs/top-signoff-4.txt)
     - SIGNOFF PASS
     - +6.4
     - 0
     - +9.6
     - as routed
     - passed in 500 of 2,500 windows
     - 8,720.3 um2 of cells in a core of 138,155 um2
   * - partition at 0.64 ns request budget, SDC after parasitics, SLVT bar list kept (bank-06a)
     - final
     - -7.6
     - -7.6
     - +6.8
     - none
     - 0 router markers
     - 48.2%
   * - partition at 0.64 ns, setup target 20 ps at the tree and global route (bank-06c)
     - final
     - -7.2
     - -32.2
     - +9.5
     - none
     - 0 router markers
     - 48.3%
   * - partition at 0.63 ns, setup target 10 ps (bank-06, runs/bank-06-budgets.rst)
     - final
     - +10.5
     - 0
     - +9.1
     - none
     - 0 router markers
     - 48.1%, 71,579 cells
   * - partition whole sign-off on bank-06, before the testbench's return-age bound (runs/bank-signoff-5.txt)
     - SIGNOFF PASS
     - +7.3
     - 0
     - +8.9
     - as routed
     - passed in 80 of 396 windows
     - 11,681 um2 of cells
   * - top on bank-06 with the hub's lane registers in a region of the spine
     - 9_global_route
     - not timed
     - not timed
     - not timed
     - 12,645 gcells, stopped (GRT-0232)
     - not routed
     - not recorded
   * - top on bank-06, flow unchanged (top-11)
     - final
     - +22.4
     - 0
     - +10.0
     - 2 gcells at global route, cleared
     - 0
     - 13.6% of rows at placement
   * - flat timing, bank-06 with top-11, the sign-off's extraction, top budgets from the top's own registers
     - flat timing, func
     - +14.4
     - 0
     - +8.9
     - as routed
     - as routed
     - as routed
   * - partition whole sign-off in make signoff from a clean checkout of a6a9892, layout identical to bank-06 (runs/bank-signoff-6.txt)
     - SIGNOFF PASS
     - +7.3
     - 0
     - +8.9
     - as routed
     - passed in 80 of 396 windows; 214 over nine draws (runs/drc-windows-1.txt)
     - 11,681 um2 of cells, 48.1%
   * - top whole sign-off in the same make signoff, layout identical to top-11 (runs/top-signoff-5.txt)
     - SIGNOFF PASS
     - +14.4
     - 0
     - +9.7
     - as routed
     - passed in 500 of 2,500 windows
     - 8,422 um2 of cells in a core of 138,155 um2
   * - flat timing in the same make signoff (runs/measure-5.txt)
     - flat timing, func
     - +14.4
     - 0
     - +8.9
     - as routed
     - as routed
     - as routed
   * - partition release run in make signoff SIGNOFF_RELEASE=1 from a clean checkout of 184b682, release 1.0, layout of bank-06 rebuilt (runs/bank-release-2.txt)
     - SIGNOFF PASS, release bars
     - +7.3
     - 0
     - +8.9
     - as routed
     - passed in 80 of 396 windows
     - 11,681 um2 of cells, 48.1%
   * - top release run in the same make signoff, layout of top-11 rebuilt (runs/top-release-1.txt)
     - SIGNOFF PASS, release bars
     - +14.4
     - 0
     - +9.7
     - as routed
     - passed in 500 of 2,500 windows; 1,360 over 8 draws (runs/drc-windows-2.txt)
     - 8,422 um2 of cells in a core of 138,155 um2
   * - flat timing in the same make signoff (runs/measure-6.txt)
     - flat timing, func
     - +14.4
     - 0
     - +8.9
     - as routed
     - as routed
     - as routed
   * - first ECO of release 1.1 on release 1.0's routed top, whole sign-off (eco-01)
     - SIGNOFF FAIL: bench window, levels
     - +14.9
     - 0
     - +9.7
     - as routed
     - passed in 500 of 2,500 windows
     - 350 cells added, 41 removed
   * - release 1.1: make signoff from a clean checkout of 9bdd383, partition (runs/bank-signoff-7.txt)
     - SIGNOFF PASS
     - +7.3
     - 0
     - +8.9
     - as routed
     - passed in 80 of 396 windows
     - layout of bank-06 rebuilt
   * - release 1.1: the ECO's top in the same make signoff (eco-02, runs/eco-signoff-1.txt)
     - SIGNOFF PASS
     - +12.9
     - 0
     - +9.7
     - as routed
     - passed in 500 of 2,500 windows; 84 of the 289 that the ECO touched never judged (runs/eco-windows-1.txt)
     - 348 cells added, 41 removed, none moved; 8,453 um2 of cells
   * - flat timing on the ECO's top in the same make signoff (runs/measure-7.txt)
     - flat timing, func
     - +14.8
     - 0
     - +8.9
     - as routed
     - as routed
     - as routed
   * - power table on release 1.1's whole sign-off of both levels (power-01)
     - power table
     - as signed off
     - as signed off
     - as signed off
     - as routed
     - as routed
     - 368.1 mW subsystem
   * - release 1.2: make signoff from a clean checkout of e457095, partition (power-02, runs/bank-signoff-8.txt)
     - SIGNOFF PASS
     - +7.5
     - 0
     - +9.8
     - as routed
     - passed in 80 of 396 windows
     - 11,750 um2 of cells, 48.3%; 49.4 mW
   * - release 1.2: the top in the same make signoff (power-02, runs/xbar-signoff-1.txt)
     - SIGNOFF PASS
     - +15.6
     - 0
     - +9.7
     - as routed
     - passed in 500 of 2,500 windows
     - 8,686 um2 of cells in a core of 138,155 um2; 320.6 mW subsystem
   * - flat timing in the same make signoff (runs/measure-8.txt)
     - flat timing, one partition pin group over budget
     - +15.3
     - 0
     - +9.7
     - as routed
     - as routed
     - as routed
   * - top of power-02 routed again from its placement with each reorder write gate fed one stage further up (scratch, not kept)
     - final, flow's extraction
     - +19.8
     - 0
     - +9.7
     - not recorded
     - not run
     - wclk up to 35.1 ps early at the slow corner
   * - top of power-02 built again from its placement with commit 12d14e8's buffer ahead of the clock pins of u_bank2 and u_bank3 (scratch)
     - flat timing on the flow's extraction
     - met
     - 0
     - met
     - not recorded
     - not run
     - 48 of 48 partition pin groups within budget; lower partitions clocked 9 to 11 ps after the top's registers at the slow corner; worst input hold budget 8.4 ps (rst_n of u_bank3)
   * - release 1.2: make signoff from a clean checkout of 12d14e8 (power-03)
     - cut off when the machine stopped, during the top's DRC; the partition's run passed (runs/bank-signoff-9.txt)
     - +7.5
     - 0
     - +9.8
     - as routed
     - partition: 80 of 396 windows
     - no record of the top kept
   * - release 1.2: make signoff from a clean checkout of 38a2633, partition (power-04, runs/bank-signoff-10.txt)
     - SIGNOFF PASS
     - +7.5
     - 0
     - +9.8
     - as routed
     - passed in 80 of 396 windows
     - same build as power-02; 49.4 mW
   * - release 1.2: the top in the same make signoff (power-04, runs/xbar-signoff-2.txt)
     - SIGNOFF PASS
     - +15.2
     - 0
     - +10.1
     - as routed
     - passed in 500 of 2,500 windows
     - 8,612 um2 of cells in a core of 138,155 um2; 320.4 mW subsystem
   * - flat timing and targets in the same make signoff (runs/measure-9.txt)
     - flat timing met, every partition pin within budget; 16 memory clock pin rows over 25 ps
     - +13.9
     - 0
     - +9.8
     - as routed
     - as routed
     - as routed
