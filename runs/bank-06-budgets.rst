Partition budgets set again from the flat paths
===============================================

Flat timing of runs bank-05 and top-10 met setup and hold across both levels, but six groups of partition pins lay outside the partition's budgets (runs/flat-timing-4.txt):

::

   req_data    input      max   at most 550  608.1  u_bank2/req_data[254]  func slow  FAIL
   ret_data    output     max   at most 610  628.6  u_bank0/ret_data[403]  func slow  FAIL
   ret_data    output     min   at least 0   -5.1   u_bank2/ret_data[471]  func slow  FAIL
   ret_valid   output     max   at most 610  681.3  u_bank1/ret_valid[3]   func slow  FAIL

The worst request path ran from ``u_hub.lane_data[254]`` to ``u_bank2/lane_data[254]``. The hub's lane register was clocked at 691 ps, 73 ps after the partition's mean of 618 ps, and its inverted output went through an INVx1 at 138 ps of slew and four repeaters over the 300 um to the partition's pin, which it reached 608 ps after the partition's mean. Inside, the path had 127 ps to spare, because that pin's input register stood next to it. Other pins of the same group had the opposite split. ``req_data[265]`` passed six hold buffers (230 ps at the slow corner) between its port buffer and its register, which left the partition only 33 ps on its inputs. The hold buffers came from the partition's flow, which read its SDC before the parasitics in every stage from the global route on, so that the reference register of its budgets was picked from clock arrivals without wires. The worst return path ran from ``ret_valid`` through the hub's take select, which fans out to the 140 bits of the take register, and the partition's own side used 0.25 ns, 101 ps of it in an HB1xp67 as the port buffer.

The HB1xp67 showed a second fault. Behind the tree the flow freed SLVT with ``unset_dont_use`` after ``set_dont_use``, which also freed every SLVT cell that the bar list names. bank-05 held 703 HB1xp67, 474 INVxp33, 185 NOR2xp33 and 776 SDFHx1 cells in SLVT.

Changes
-------

- Every stage of the partition's flow behind the tree reads the SDC again once its parasitics are in, and then the parasitics again, as the top's stages do since top-09 (flow/bank/open.tcl, ``read_constraints``).
- The bar list is applied again after SLVT is freed. Only scan flops may still move to SLVT.
- Setup repair at the tree and the global route aims 10 ps past zero (``setup_margin``).
- The budgets are split again: the request lanes get 0.63 ns outside (was 0.55), the return lanes 0.70 ns (was 0.61), and a return lane holds 20 ps past the edge (was 0). The take path and the scan pins keep theirs. The derivation stands in Plan, section Budgets.

Runs
----

Flow figures at the final database, setup at the slow corner and hold at the fast one, on the flow's extraction. Flat figures are from ``tests/flat_timing.tcl`` on the sign-off command's extraction of both levels.

=====================================  ============  ===========  ===========  ===========  =======================================
partition run                          request (ns)  setup (ps)   hold (ps)    SLVT cells   result
=====================================  ============  ===========  ===========  ===========  =======================================
bank-05, before                        0.55          +7.0         +9.9         10.5%        flat: six groups outside their budgets
bank-06a, no setup target              0.64          -7.6         +6.8         7.8%         ``req_data[689]`` 7.6 ps short inside
bank-06c, setup target 20 ps           0.64          -7.2         +9.5         8.9%         ``req_data`` still short inside
bank-06, setup target 10 ps            0.63          +10.5        +9.1         9.7%         taken
=====================================  ============  ===========  ===========  ===========  =======================================

The top was placed and routed again on the views of bank-06 with its flow unchanged (top-11): setup +22.4 ps and hold +10.0 ps on the flow's extraction. Flat timing of bank-06 with top-11, on the sign-off command's extraction:

==================  ===================  ===================
figure              bank-05 with top-10  bank-06 with top-11
==================  ===================  ===================
setup, func slow    +18.2 ps             +14.4 ps
hold, func fast     +9.6 ps              +8.9 ps
``req_data``        608.1 (550)          624.6 (630)
``req_bank``        566.7 (550)          523.8 (630)
``req_rob``         563.7 (550)          552.7 (630)
``req_row``         553.4 (550)          576.2 (630)
``ret_valid``       681.3 (610)          647.7 (700)
``ret_data``        628.6 (610)          654.8 (700)
``ret_data``, hold  -5.1 (at least 0)    +4.7 (at least -20)
groups passed       33 of 40             48 of 48
==================  ===================  ===================

The first column counts the top's port budgets from the mean over every register. The second counts them from the top's own registers, as the top's sign-off does, which moved the top's reference 15.3 ps later on top-10 and its flat setup from +16.1 to +5.9 ps at func slow.

A region that held the hub's 906 request lane registers in the spine between the column gaps (62 x 60 um) was tried on the top before this split was kept. The placer pressed them against the region's upper and lower edges, toward their stations, and the global route after repair ended with 12,645 congested gcells, 5,348 of them on M3, all in the rows at y = 280 to 300 um and 340 to 360 um. That run stopped at the global route (GRT-0232) and the region was dropped.

What is left
------------

The request split has 5.4 ps to spare outside on the worst pin and about 10 ps inside, because the worst request path, from the hub's lane register to the partition's input register, has no more than about 20 ps in all. Moving the lane registers next to the partitions is the fix at its cause, and it needs a placement that spreads them along the spine rather than a region.
