Partition routed with the return lanes on a load enable
=======================================================

The partition's first sign-off missed setup at the slow corner by 11.9 ps on 17 ends, all from ``ret_take`` into the enables of the return lanes' clock-gate copies (runs, bank-03). Commit ``b7c8518`` loads the lane registers through an enable at their own clock instead, and the partition was routed again from synthesis on that RTL, in a build folder of its own, with the flow of commit ``606d22e``.

The first pass met timing at every stage, so the ECO stage found nothing to mend and exited. The final report then showed 196 slew and capacitance violations, the worst 865 ps against 320 ps at the SE pins of clock-gate copies:

::

   g_shared[1].g_slot[2].u_slot.u_data_gate.u_cell_copy63/SE  320.00  865.39 -545.39 (VIOLATED)

The clock tree stage adds those copies after detailed placement has buffered ``scan_en``, and the ECO stage judged only slack. It now also counts slew and capacitance violations with the ``scan_en`` case lifted and repairs them. The rerun routed 3,244 nets again and left no violation.

Figures
-------

Flow timing with extracted wires, setup at the slow corner and hold at the fast corner.

=====================================  ========  ========  =========  ==========  ========  ===========
stage                                  WNS (ps)  TNS (ps)  hold (ps)  slew, cap   markers   utilization
=====================================  ========  ========  =========  ==========  ========  ===========
placed, ideal clocks                   +25.3     0         not timed                        50.3%
global route                           +13.6     0         +10.1                  0         not recorded
detailed route                         +10.5     0         +9.2                   0         not recorded
final, before the ECO fix              +10.5     0         +9.2       196                   53.1%
final, ECO repairs slew too            +10.5     0         +9.2       0           0         53.4%
=====================================  ========  ========  =========  ==========  ========  ===========

The final layout has 71,427 cells without taps and fill, 9.3% of them SLVT. Against the first route (runs, bank-03) setup went from -10.8 ps to +10.5 ps. The sign-off's own timing of this layout is recorded in runs/bank-signoff-2.txt if it finished; the top has not yet been rebuilt on this partition's views.
