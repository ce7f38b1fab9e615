Whole sign-off runs
===================

Every run below is ``signoff run`` on the whole configuration of its level, in both modes, at the slow and fast corners with the sign-off command's own extraction. Only one of them reached a verdict at each level, and the others are kept here because they changed the pending list or the way the runs are made.

Partition
---------

The first whole run on the layout of run bank-04 was stopped after its structure checks when the outline was sized again for 48% (runs, bank-05).

The first run on the layout of run bank-05 was stopped during its port audit, after 61 minutes, to start again with a corrected pending list. Every check it had judged passed, but each of gatesim, power, ir and drc failed on its pending row alone:

::

   FAIL  gatesim      24 of 25 items passed, 2483 s
           fail pending/*: nothing fails under the pending row xbar_bank:gatesim: remove the row
   FAIL  drc          3 of 9 items passed, 2769 s
           fail pending/rule/M4.W.5: nothing fails under the pending row xbar_bank:drc:rule/M4.W.5: remove the row

The rows dated from the run on the first route that had been cut off before its verdict. Its DRC markers (M4.W.5, M5.W.5, GCUT.AUX.1, M2.A.1, V1.M2.EN.2 and M3.A.1) stand in this run's windows too but were not counted. To find out what they are, the kit's deck was run on 8 um clips of the full GDS, each centred on one of 24 sampled markers. Of those, the 18 markers of the six rules above were absent with their full surroundings. At the M4.W.5 marker looked at in detail, the wire that an M4 via pad belongs to ended 3 nm outside the window's edge and was left out of the window, so the pad stood alone and read 40 nm wide. The 6 markers of M4.S.3 and M4.S.4 were present in the clips too, at the M4 pads of the power grid's M2 to M5 via stacks beside signal wire ends. The drc check passed with them present, and its note counts such markers among the rules that stock blocks break too.

The whole run after it passed (runs/bank-signoff-3.txt):

::

   PASS  slack        36 of 36 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 3459 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 3645 s
   SIGNOFF PASS xbar_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are the first rows of runs/signoff.csv: setup slack +6.1 ps and hold slack +9.6 ps over 60,806 timed ends, 56.7 mW, and a core of 36,234 um\ :sup:`2`.

Top
---

The first whole run on the layout of run top-08 was started while the partition's run was in its port audit. Twenty-one minutes in, with equiv, crossings, coverage, bench and gatesim passed, the kernel stopped it for lack of memory: the sign-off command's own process held 25 GB, and with the partition's run and a testbench build beside it the machine's 47 GB ran out. Whole runs are made one at a time since (``flock`` in the make targets).

The second run, alone on the machine, failed lvs 38 minutes in, after mutants, gatesim, equiv, crossings, bench and coverage had passed:

::

   FAIL  lvs          1 of 3 items passed, 2294 s
           fail gds/cells: 6 cells differ between the GDS and the database: u_bank1 (xbar_bank) is not at its place in the GDS, ...

In the GDS the three mirrored partitions stood at their DEF locations without the shift that the mirroring needs, half outside the die (u_bank2 from y = -40.6 to 135.4 um). The GDS merge had given the layout reader the partition's abstract by a relative path, which the reader takes from the DEF's folder. Not finding it there, it read the partition as an empty cell with no size and placed it without the shift, with only a warning. The top's GDS script now makes every LEF path absolute, and all four partitions stand on their outlines. The run was stopped there and started again on the new GDS.

The third run, on the corrected GDS, was started at 18:58 with the machine to itself. When this record was written, 113 minutes in, it had passed lock, design, size, structure, bench, coverage, equiv, placement, crossings, gatesim, mutants, rtl, lvs, grid, parasitics and corners, and failed two checks:

::

   FAIL  electrical   12 of 13 items passed, 6311 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cpu_req_valid, nand0_req_valid
   FAIL  slack        35 of 36 items passed, 6315 s
           fail setup/func/SS: -0.005662 ns (at least 0), host_req_data[85] to u_host.u_issue.head[85]$_DFF_P_/D; 56 of 24649 endpoints miss, by 0.1055 ns in all

The flow had read +9.4 ps of setup on its own extraction, so the station's issue head from its input pins reads about 15 ps worse at sign-off. In the routed netlist ``cpu_req_valid`` goes straight into an AND3. The likely cause is the ECO's hold buffer trim (runs, top-08), which can take out a hold buffer that repair had left as the port's only buffer. The trim must skip buffers driven by a port. Neither fix has been run. The run was still in its DRC windows (215 of 500 done) and had its power, drop and audit checks to come when the session ended, which stopped it without a verdict. Its mutants caught 26 of 30 over all modules and 19 of 20 in control logic.

Both misses had other causes than the ones first given, and both were mended in the flow (runs/top-09-port-reference.rst). The trim was not the cause of the bare ports.

The fourth run, on the layout of run top-09 and with the testbench's new directed tests, was the first whole run of the top to reach its verdict, in 89 minutes with the machine to itself but for a CI run beside it (runs/top-signoff-3.txt):

::

   PASS  electrical   13 of 13 items passed, 3096 s
   PASS  slack        36 of 36 items passed, 3097 s
   FAIL  ir           0 of 2 items passed, 4958 s
           fail drop/VDD: 2.0676 % (at most 2), 14.5 mV at u_ldpc.u_rob_ram1.u_macro (259.99, 18.056)
           fail drop/VSS: 2.5993 % (at most 2), 18.2 mV at u_dram.u_rob_ram0.u_macro (276.35, 17.672)
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbar_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL xbar (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +1.4 ps and hold +9.8 ps, over 51,000 timed ends. The mutants caught 28 of 30 over all modules and 19 of 20 in control logic. The twelve highest drops all stood at the reorder macros' supply pins, while no standard cell dropped more than 7.9 mV (1.1%), so the macros' grid is the cause (runs/top-10-rob-grid.rst). The levels check failed because the partition's passing run had been made on another machine, whose build folder went with it. The partition was built again here from the same commit, with the same flow figures, but the check reads the partition's own run under build/signoff, so the partition's whole run was made again on this build. Its figures are the top's rows of runs/signoff.csv.

The partition's whole run was made again on this build and passed as before, with the same slack, drop and DRC figures (runs/bank-signoff-4.txt). The fifth run of the top, on the layout of run top-10 with the reorder macros' own grid, followed it alone on the machine but for a CI run, and passed every check it judged, in 82 minutes (runs/top-signoff-4.txt):

::

   PASS  slack        36 of 36 items passed, 2258 s
   PASS  drc          3 of 3 items passed, 4358 s
           note: the deck ran on 500 of the die's 2500 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 4820 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +6.4 ps and hold +9.6 ps, the drop 1.36% on VDD at ``rob_clock_buffer_4`` and 1.56% on VSS at the pins of ``u_bank3``, and the mutants caught 28 of 30 over all modules and 19 of 20 in control logic. Its figures replace the top's rows of runs/signoff.csv.

The partition's budgets were then split again and its flow made to read the SDC after the parasitics (runs/bank-06-budgets.rst). The partition's whole run on run bank-06 passed with setup +7.3 ps and hold +8.9 ps (runs/bank-signoff-5.txt). A run of the top's checks without drc and mutants on run top-11 passed every check it reached before it was stopped to make room for the next build.

``make signoff`` from a clean checkout of ``a6a9892``, with ``SIGNOFF_JOBS=8``, then built both levels again, and their DEFs came out identical to those of bank-06 and top-11 (the GDS files differ only in their time stamps). Both whole runs passed on that build, the partition's in about 35 minutes and the top's in 85, beside up to three DRC draws of the partition and a CI run at the lowest priority (runs/bank-signoff-6.txt, runs/top-signoff-5.txt):

::

   PASS  ir           2 of 2 items passed, 3034 s
   PASS  slack        36 of 36 items passed, 3299 s
   PASS  drc          3 of 3 items passed, 4530 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup was +14.4 ps and hold +9.7 ps, the drop 1.32% on VDD and 1.56% on VSS, the die area 243,974 um2 against the goal of 244,000, and the mutants caught 28 of 30 over all modules and 19 of 20 in control logic. The partition's figures were those of bank-06 with the goal of 37,070 um2 met at 37,065. The project's own checks on the same build passed (runs/checks-7.txt, runs/measure-5.txt). Both runs' figures replace the rows of runs/signoff.csv.

Release 1.0
-----------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=1`` on a clean checkout of ``184b682`` rebuilt both levels and ran the whole sign-off of each with ``--release`` in place of ``--record``, so that the release bars applied, no open item could pass, and the record check held every figure to the rows of runs/signoff.csv instead of writing them. The partition's run passed in 1,712 s and the top's in 4,257 s (runs/bank-release-2.txt, runs/top-release-1.txt):

::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS xbar_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both runs equals, but for rounding, the rows of runs/signoff.csv from runs bank-06 and top-11: setup +7.3 ps and hold +8.9 ps in the partition, +14.4 ps and +9.7 ps at the top; the drop 0.46% and 0.37% in the partition and 1.32% and 1.56% at the top; the die areas 37,065 and 243,974 um2 against their goals of 37,070 and 244,000. No bar of the release was unmet at either level, so nothing went into signoff/pending from these runs.

The layout pictures of this build are runs/release-1-xbar.png (the routed top) and runs/release-1-xbar_bank.png (the routed partition), shrunk by flow/top/shrink.py from the pictures that ``make xbar-route`` and ``make bank-route`` wrote. ``make doc/xbar.png doc/xbar_bank.png``, run in another tree whose final DEFs of both levels have the same MD5 sums as this build's, wrote the README's pictures again byte for byte.

.. image:: release-1-xbar.png
   :width: 600

.. image:: release-1-xbar_bank.png
   :width: 500

Release 1.1
-----------

``make signoff SIGNOFF_JOBS=8`` on a clean checkout of ``9bdd383`` rebuilt both levels, applied the ECO of release 1.1 to the top, and ran the whole sign-off of the partition and of the changed top (``signoff/xbar_eco.toml``) with ``--record``. The partition's run passed again with the figures of release 1.0. The top's run passed its ``[frozen]`` check and goals, with 348 cells added, 41 removed from the old read cone and none moved (runs/bank-signoff-7.txt, runs/eco-signoff-1.txt, runs/eco-02.rst):

::

   SIGNOFF PASS xbar_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 219 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS xbar_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier whole run of the ECO on the first version of its stage failed only its testbench runs, which checked a window that the RTL does not meet, and ``levels``, for want of a partition run in that tree (runs/eco-01.rst). The runs of release 1.1 were made with ``--record`` and not as release runs.

Release 1.2
-----------

``make signoff SIGNOFF_JOBS=8`` on a clean checkout of ``e457095`` rebuilt both levels from the merged RTL with the memory clock gates and ran the whole sign-off of the partition and of the top (``signoff/xbar.toml``, with the release's goal of at most 331 mW) with ``--record``, one after the other, from 06:01:57 to 08:13 UTC on 2026-12-23 (run power-02, runs/power-02.rst, runs/bank-signoff-8.txt, runs/xbar-signoff-1.txt):

::

   SIGNOFF PASS xbar_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  power        4 of 4 items passed, 3682 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 33 minutes and the top's 88, a CI run of the next commits beside it for 14 of them. Setup was +7.5 ps and hold +9.8 ps in the partition, +15.6 ps and +9.7 ps at the top. The subsystem's power was 320.551 mW against release 1.1's 368.133 mW. The mutants caught 29 of 30 and 20 of 20 in the partition and 28 of 30 and 19 of 20 at the top, the same survivors as in release 1.1. Both runs' figures replace the rows of ``xbar_bank`` and ``xbar`` in runs/signoff.csv, and the rows of ``xbar_eco`` stay those of release 1.1 (run eco-02). These were ``--record`` runs, not release runs.

``make signoff SIGNOFF_JOBS=8`` on a clean checkout of ``38a2633``, whose build inputs equal those of ``12d14e8`` (the buffer ahead of the lower partitions' clock pins), rebuilt both levels and ran both whole sign-offs with ``--record`` from 11:47 to 16:34 UTC on 2026-12-23 (run power-04, runs/power-04.rst, runs/bank-signoff-10.txt, runs/xbar-signoff-2.txt). Run power-03, the same build from ``12d14e8``, had been cut off during the top's DRC when its machine stopped:

::

   SIGNOFF PASS xbar_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition is the build of power-02 again, with the same figures. The top's setup was +15.2 ps and hold +10.1 ps, and the subsystem's power 320.361 mW. Both runs took longer than power-02's (68 and 198 minutes), because a CI run, early copies of the project's checks and ``make views`` ran beside them. The figures of both runs replace the rows of ``xbar_bank`` and ``xbar`` in runs/signoff.csv. These were ``--record`` runs, not release runs.
