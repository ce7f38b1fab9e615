eco-02: release 1.1, STATUS by ECO on the routed top of release 1.0
====================================================================

``make signoff SIGNOFF_JOBS=8`` on a clean checkout of commit ``9bdd383`` ran from 01:10 to 03:30 UTC on 2026-12-23. It rebuilt the partition and release 1.0's top from the RTL, applied the ECO of release 1.1 to the top, ran the whole sign-off of the partition and of the changed top, and then the project's own checks on the delivered design. Every step passed.

::

   SIGNOFF PASS xbar_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 219 s
   PASS  slack        36 of 36 items passed, 1568 s
   PASS  ir           2 of 2 items passed, 4055 s
   PASS  drc          3 of 3 items passed, 5279 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS xbar_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The final DEFs of the partition (``2b42412a04d0f390b823fa609f93da55``) and of release 1.0's top (``c3f4b31267c78bddcd16e29d99e710b1``) have the MD5 sums of the release 1.0 build, so make still rebuilds release 1.0 unchanged and the ECO starts from it. The ECO's final DEF (``0ea3078a657ab6e79a643a12becf80bf``) equals that of the working build, where the views and the pictures were made. The whole lines are in runs/bank-signoff-7.txt and runs/eco-signoff-1.txt, the checks in runs/checks-9.txt and the measurements in runs/measure-7.txt.

What the ECO did
----------------

The stage (``flow/top/status_eco.tcl``) read ``build/xbar/11_eco.odb``, locked every instance and made every start cell and net untouchable for the repairs. From the patched netlist it added the 29 new registers and the 153 gates of their cones and of the changed read-data and ``pslverr`` registers, and rewired the three port buffers of ``apb_prdata[8]``, ``[5]`` and ``[4]`` from their tie net to the new logic. The old read cone lost 41 cells with no load left (25 gates and 16 buffers), each listed in ``build/xbar_eco/reports/11_status_edit.txt`` and under ``except`` in the ``[frozen]`` table. Every start net that feeds new logic got one buffer beside its driver (129), and the two rounds of design repair added 28 and 8 repeaters and the hold repair one buffer, 348 cells in all. The new flops hang on the leaf clock nets of their nearest ungated start flops, and their scan segments went into chains 0 to 4, so the chains grew by 2, 4, 4, 2 and 10 flops and kept their inversions. The router finished both rounds with no violation.

======================================  ================  ================
figure                                  release 1.0       release 1.1
======================================  ================  ================
cells added, removed, moved, resized    -                 348, 41, 0, 0
nets rerouted (sign-off's count)        -                 929
setup, top sign-off (ps)                +14.4             +12.9
hold, top sign-off (ps)                 +9.7              +9.7
setup, flat across both levels (ps)     +14.4             +14.8
hold, flat across both levels (ps)      +8.9              +8.9
worst ``req_data`` pin, flat (ps)       624.6 of 630      624.7 of 630
IR drop, VDD and VSS                    1.32%, 1.56%      1.32%, 1.56%
worst idle crossing, slow (ps)          -                 +568.4 (NAND0)
scan chains (flops)                     16,616 to 16,617  16,618 to 16,621
                                        and 79            and 89
die (um2)                               243,974           243,974
======================================  ================  ================

The top's setup slack fell by 1.5 ps on a start path whose cells the ECO did not change, ``cpu_req_hdr[7]`` to ``u_cpu.u_issue.beat_addr[3]``. The first ECO run (eco-01) had +14.9 ps on the same path. The cause of the change was not traced. The crossings from the six idle flags to their synchronizers are 131 to 170 um of routed wire with one or two repeaters, and have 568.4 to 639.5 ps of slack against the 938 ps limit at the slow corner (Plan, section Release 1.1).

.. image:: release-1.1-status.png
   :width: 300

The picture shows the spine and the band between x = 150 and 300 um and y = 90 and 420 um, with the cells and nets that the ECO added highlighted: the host and CPU stations' flags at the top, the synchronizers beside the weight load at y = 250 um, and the read logic running down the spine and along the band to the APB pins. runs/release-1.1-xbar.png is the whole routed top. Both were shrunk by flow/top/shrink.py from the pictures of ``make eco-picture`` and ``make eco-route``, and the README's picture is ``make doc/xbar.png XBAR_DIR=build/xbar_eco``.

Checked, and not
----------------

The bench ran its twelve runs on the patched RTL and on the netlists (``bench``, ``gatesim``), with mutants 28 of 30 and 19 of 20 and coverage 100% (the same three survivors as release 1.0, all outside the ECO, runs/mutants-2.txt). Hand-made mutants of the new logic are in runs/mutants-status-1.txt. The scan shift passed through all six chains of the routed netlists, and the four-state reset check passed on the patched RTL and on both routed netlists with ``STATUS`` read in traffic and when quiet (runs/checks-9.txt). Flat timing, the targets and the latency on the routed netlists passed (runs/measure-7.txt), and the throughput workload met 17.0 GB/s on ten seeds and the long run (runs/throughput-3.txt).

The sign-off's DRC judged 500 of the 2,500 windows and found nothing. The ECO touched 289 windows, of which 205 were among those judged and 84 were not (runs/eco-windows-1.txt). Those 84 stand in signoff/pending.
