Partition outline set for 48% after routing
===========================================

The second partition route (runs, bank-04) reached 53.4% utilization of the core, against the specification's 48% with its tolerance of 3 points. The floorplan had sized the outline for 48% from the synthesized cells with their scan twins and the port buffers, and placement read 50.3%; clock-gate copies, hold buffers and repair then added 15% to the cell area. The floorplan now multiplies the estimate by that growth (``routed_growth`` 1.11 in the partition's settings, 53.4 / 48.0) before it sets the width. The height stays at two macros stacked.

The partition was built from synthesis on the RTL of ``b7c8518`` with the flow of this commit, in a build folder of its own, four threads.

Figures
-------

Flow timing with estimated wires up to the global route and extracted wires after it; setup at the slow corner, hold at the fast corner.

=====================================  ========  ========  =========  =================  ========  ===========
stage                                  WNS (ps)  TNS (ps)  hold (ps)  overflow           markers   utilization
=====================================  ========  ========  =========  =================  ========  ===========
floorplan estimate                                                                                 43.6%
placed, ideal clocks                   +20.9     0         not timed                               45.4%
clock tree                             +20.5     0         +9.8
global route                           +7.9      0         +10.0      4 tracks, 4 edges
detailed route                         +6.9      0         +3.8                          0
ECO (hold and slew)                    +7.0      0         +9.9                          0
final                                  +7.0      0         +9.9                          0         48.3%
=====================================  ========  ========  =========  =================  ========  ===========

The outline went from 189.65 x 176.04 um to 210.55 x 176.04 um (core 208.39 x 173.88 um). The final layout has 72,613 cells without taps and fill, 10.5% of them SLVT, in 36,234 um\ :sup:`2` of core. The whole route from synthesis took 15 minutes. Setup at the slow corner is 3.5 ps below the denser layout's; the worst paths run from ``ret_take`` into the slots' ``busy`` flags and into the return lanes' data, as before.
