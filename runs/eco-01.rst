eco-01: first ECO of release 1.1
================================

The first ECO stage (commit ``2755fa2``) was run on release 1.0's routed top as make rebuilds it, and the ECO's whole sign-off (``make eco-signoff SIGNOFF_JOBS=8``) was run on it, with the testbench patch still being written. The layout held: 25 checks passed, among them ``frozen``, ``slack``, ``electrical``, ``drc``, ``lvs``, ``ir``, ``crossings``, ``equiv`` and ``rtl``.

::

   PASS  equiv        6 of 6 items passed, 139 s
   FAIL  bench        14 of 16 items passed, 146 s
   PASS  frozen       5 of 5 items passed, 234 s
   PASS  crossings    10 of 10 items passed, 2743 s
   PASS  slack        36 of 36 items passed, 2940 s
   PASS  drc          3 of 3 items passed, 4466 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbar_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL xbar_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels

Three faults came out of it.

The testbench's runs ``backpressure`` and ``core_reset`` failed on every ``STATUS`` read whose timing they test, for example ``IDLE of port 2 reads 1, pins give 0`` for a read whose setup phase ended 4.4 ``clk`` cycles after port 2 accepted a read. The specification then said that a read shows each port as it was within the 4 ``clk`` cycles before the edge that ends its setup phase. The read register loads the second synchronizer stage one edge after that, and that stage holds the value that the first stage took at the edge that starts the setup phase, one ``apb_pclk`` cycle earlier. The RTL keeps its two stages, and Interface, section Status register, now counts the window from the edge that starts the setup phase, which moves the bound by one ``apb_pclk`` cycle. The testbench follows it, and its timed reads are placed just over 4 ``clk`` cycles after the change, so that they still test the edge of the window. ``coverage``, ``mutants`` and ``gatesim`` failed only because those runs did.

The read-data flops of ``IDLE`` bits 5:4 and of ``RUNNING`` were placed at the mean of their sources, up to 213 um from the APB pins, where every other output flop stands by its pin. Each flop that drives a changed output now starts by the output's port buffer (``80e7237``), and the three came out within 3 um of the left edge.

``levels`` found no run of the partition in that tree: its partition report had been copied from release 1.0's tree, whose GDS is the same layout written at another time. ``make signoff`` runs the partition's sign-off in the same tree.

============================  ===========  ==========
figure                        release 1.0  eco-01
============================  ===========  ==========
setup, top sign-off (ps)      +14.4        +14.9
hold, top sign-off (ps)       +9.7         +9.7
cells added                   -            350
cells removed                 -            41
cells moved or resized        -            0
nets rerouted                 -            942
route violations              0            0
============================  ===========  ==========

The scan shift through all six chains and the four-state reset check with the ``STATUS`` reads passed on this build (``make eco-checks``), and so did flat timing (setup +14.0 ps, hold +8.9 ps, worst ``req_data`` 625.0 ps against 630). The DRC windows that the ECO touched were not counted for this run.
