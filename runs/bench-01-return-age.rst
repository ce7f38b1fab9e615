Testbench: return age, draw order and throughput seeds
======================================================

Testbench changes on commit ``1cee9a9`` (RTL of ``b7c8518``, not changed). Mutants were applied by hand to copies of the RTL in the build folder, never to rtl/.

Return age
----------

``+test=return_age`` targets the age bits of the partition's first return stage (rtl/xbar_bank_return.sv, the ``older`` register of each pair of a port's slots, and its use in ``pick``). In the top's mutant run of runs/mutants-1.txt four of the thirty mutants sit there: 1 (``u_bank2``, port 3, pair 0/3, stuck at 1), 25 (``u_bank3``, port 2, pair 1/4, inverted), 29 (``u_bank3``, port 0, pair 7/10, stuck at 1) and 19 (``u_bank1``, port 4, the term of pair 5/10 in ``pick[5]`` stuck at 1). All four were caught only by the final drain of ``+test=full,return_age`` at cycle 13,661::

   ERROR 12814000 cycle 13661: ports not idle after 3000 cycles, 20 beats outstanding

A wrong age bit makes the order among the port's finished slots cyclic, so that no slot is picked while some are finished (1, 25, 29), or lets two slots be picked at once (19). Either way beats stay in the partition for good. A probe added to the mutated copies shows the first such cycle.

The plan has the first return stage send the oldest finished beat of each port, and Interface bounds a waiting port's wait at a bank to one round of the weights. The model now turns this into a rule at the pins. With ``P_rsp_ready`` high, a port's next response is due from the later of its acceptance and the port's previous response, and must be on the pins within 9 + W + 4 cycles for a round of W grants. W is 90 in every run, and 20 in ``return_age`` once its weights of 15 and five of 1 are in force, a limit of 33 cycles. The rule fails at the edge where a due response passes its limit.

======  =======================  =================  ======================================  ===================  ===========
mutant  beat first left behind   rule fails (edge)  first error                             in the sign-off run  drain fails
======  =======================  =================  ======================================  ===================  ===========
1       edge 5,456               5,497              port 3 read beat, 34 cycles after due   5,497                13,661
25      edge 4,702               4,745              port 2 read beat, 34 cycles after due   9,354                13,661
29      edge 8,246               8,292              port 0 read beat, 34 cycles after due   8,292                13,661
19      edge 4,292 (two picked)  4,332              port 4 completion, 34 cycles after due  4,332                13,661
======  =======================  =================  ======================================  ===================  ===========

The first four columns come from runs of ``+test=full,return_age`` on seed 1 in the simulator of tools/tools.mk. The fifth is the first error of each mutant's log in the sign-off command's own mutant run (``signoff run signoff/xbar.toml --only mutants -j 3``), which now reports the rule first in every case. Mutant 25 inverts a register without reset, which starts unknown in the four-state simulator and at a fixed value in Verilator, so the two fail at different edges. Mutant 1 was also run in a separate Verilator build with the sign-off command's options and the probe, which fires at the same cycle as in the simulator. On the unmodified RTL both simulators pass, and the return age of the runs of the sign-off list reaches at most 60 cycles (``return_take``) against the limit of 103, and 10 in ``return_age`` against 33. Sixty further runs (``random``, ``full,return_age``, ``wrap,return_take``, ``ordering``, ``weights`` and ``core_reset`` on seeds 3 to 12) passed, with at most 62 cycles (``return_take``, and 61 in ``ordering``, both under weights that sum to 62).

Run alone, ``+test=return_age`` catches mutants 1, 25 and 29 by the rule (mutant 25 at the edge where the limit of 33 comes into force, its beat then 59 cycles past due), but not mutant 19, whose pair is not reached on that seed. The sign-off list runs it after ``full``, where it is caught.

Simulator and Verilator
-----------------------

``+test=backpressure`` on seed 1 ran 5,540 cycles in the simulator and 5,552 in Verilator. Both draw the same sequence of values from the traffic generator's xorshift, but not into the same variables. The burst maker passed ``pick_address(p)`` and ``pick(len_min, len_max)`` as arguments of one call, whose evaluation order the standard leaves open. Verilator evaluates a call's arguments from the last, the simulator from the first. The first diverging draw::

   simulator:  DRAW traffic 24905 t=732.109 cycle 781 328953c3 address of port 0
               DRAW traffic 24906 t=732.109 cycle 781 06d6c8db length of port 0
   Verilator:  DRAW traffic 24905 t=732.109 cycle 781 328953c3 length of port 0
               DRAW traffic 24906 t=732.109 cycle 781 06d6c8db address of port 0

Both lengths happen to be 4 there, and the burst lengths first differ a few cycles later. The test also passed ``pick`` results as several arguments of ``set_random`` and ``set_window`` in ``+test=random``. Every draw is now a statement of its own, in Verilator's order, so the sign-off command's figures do not move. After the change every run of the sign-off list prints the same lines in both simulators (cycle counts, grant counts and every figure), including 5,552 cycles of ``+test=backpressure`` and 17.025 GB/s in ``+test=workload``.

The testbench still changes traffic settings on the rising clock edge, in the same time step as the traffic generator and the model. The standard leaves that order open too, but both simulators now agree on it in every run.

Throughput
----------

``make throughput`` runs the workload on seeds 1 to 10 and on seed 1 with phases of 40,000 cycles instead of 4,000 (200,317 cycles in all). Every run meets 17.0 GB/s: the slowest is seed 10 at 17.016 GB/s (port 3, mixed 1-to-8-beat transfers, 0.9976 beats a cycle against the 0.9966 needed), and the long run gives 17.051 GB/s. The table is runs/throughput-1.txt. The target was seen to fail with the limit raised to 17.02 GB/s (seed 10 misses) and with a time limit of one second (no figures, so the runs count as failed).

Sign-off
--------

On the final testbench, ``signoff run signoff/xbar.toml --only lock,design,bench -j 3`` and the same for signoff/xbar_bank.toml passed lock, design and bench, with the same figures as before (17.025 GB/s, 20,304 cycles) and the new ``bench_return_age_max`` of 13 cycles from the workload run. The mutant runs (``--only mutants -j 3``) gave 28 of 30 and 19 of 20 at the top and 29 of 30 and 20 of 20 at the partition, with the survivors of runs/mutants-1.txt (24, 27 and 101 at the top, 5 at the partition). The top's mutant run was made before the last edit of the testbench, which only changed the wording of the age error.

Not run
-------

The netlists were not simulated with the new testbench (the sign-off command's gate-level runs), and coverage was not rerun.
