Top with a grid of the reorder macros' own
==========================================

The first whole sign-off of the top to reach its verdict (runs/signoff-runs.rst, layout top-09) failed the static drop on both rails:

::

   FAIL  ir           0 of 2 items passed, 4958 s
           fail drop/VDD: 2.0676 % (at most 2), 14.5 mV at u_ldpc.u_rob_ram1.u_macro (259.99, 18.056)
           fail drop/VSS: 2.5993 % (at most 2), 18.2 mV at u_dram.u_rob_ram0.u_macro (276.35, 17.672)

The twelve worst nodes of the VSS map were the supply pins of the twelve reorder macros, from 18.2 mV at the DRAM station's down to 9.0 mV at NAND group 0's, and no standard cell dropped more than 7.9 mV. The flow's own analysis of the same layout had read the same, 2.43% and 2.86% of 0.63 V, without a check on it.

Each reorder macro is 8.36 um wide and 33.6 um tall, with its supply pins as M4 bars across it every 0.77 um. The macro grid only joined those bars to the core's M5 straps, whose pitch of 5.4 um left a single 0.12 um strap of each net over the macro, with 44 vias down to the bars and 7 up to M6. All of the macro's current ran along that one strap.

The macro grid now has M5 straps of its own, at a fifth of the core's pitch, joined to the bars below and to the core's M6 above, which gives eight straps of each net over a macro, with 352 vias to the bars and 56 to M6. With the grid's halo of 2 um the core's straps stopped that far from the macro, and eight rails beside the macros were left with no via up over two strap pitches (PDN-0257). With no halo the core's straps run up to the macro's edge, 0.78 um from its first strap, and the warning is gone.

Figures
-------

Flow figures on the final layout; the drop is the flow's own static analysis at the slow corner, over the supply of 0.63 V that it takes from the first Liberty it reads.

==================  ==================  ==================  ==================  ==================  ==========
layout              drop VDD            drop VSS            setup (ps)          hold (ps)           DRC
==================  ==================  ==================  ==================  ==================  ==========
top-09              2.43% (15.3 mV)     2.86% (18.0 mV)     +10.0               +9.8                0
top-10              2.03% (12.8 mV)     1.75% (11.0 mV)     +10.9               +9.9                0
==================  ==================  ==================  ==================  ==================  ==========

Against the 0.7 V that the sign-off takes, the flow's 12.8 mV on VDD is 1.8%, and the same analysis run again at 0.7 V read 11.5 mV (1.65%), worst at ``rob_clock_buffer_4`` beside the host station's first reorder macro at the top edge. Global routing left 6 tracks over capacity, against 4 before, and the detailed route cleared them. The extra straps take M5 over the macros from signal wires.

The sign-off's checks alone on top-10 read 1.36% on VDD and 1.22% on VSS (runs/top-10-checks.txt), and its whole run, with the partitions' own power, 1.36% and 1.56%, and passed (runs/top-signoff-4.txt).
