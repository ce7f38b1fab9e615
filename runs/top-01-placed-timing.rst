Top level placed: station paths at the slow corner
==================================================

The first placement of the top with the real spine RTL and the partition's placed abstract missed setup at the slow corner (ideal clocks, 5% derates, 28 ps uncertainty) by 39.3 ps. After the partition's RTL settled and the top was placed again, it missed by 77.7 ps. Both failures were in the port stations, and both were fixed in the RTL.

Input pins into the credit check
--------------------------------

The worst path ran from ``nand0_req_hdr`` through the skid buffer's select and the bank decode to ``u_nand0.u_issue.use_dedicated``, a flop that held the credit check of the next head beat one cycle ahead. With the input budget of 0.420 ns it missed by 39.3 ps, and the CPU port by 12.5 ps. It also broke the rule that every input lands in a flop at the pins. The credit check now reads only the head beat's address register and the credit counters, so the pins reach nothing but the skid registers.

Tag queue into the reorder RAM's enable
---------------------------------------

::

   Startpoint: u_nand0.u_tags.read_pointer[3]
   Endpoint:   u_nand0.u_rob_ram0.u_macro (ren_in)
     ... OR2x2 fanout 12, 173 ps slew ... NOR2x1 148.9 ps ...
   -77.74   slack (VIOLATED)

The read enable of each reorder macro was decided from the tag queue's head transfer (a 32-entry select on the read pointer), whether the head beat was a write, and the room in the output queue: 14 levels and then a long wire to the macro at the die's bottom edge. A read whose data nobody takes is harmless, so the enable now asks only whether the drain entry holds a beat.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - worst path
   * - first RTL, partition abstract 168 um wide
     - -39.3
     - -51.8
     - 2
     - ``nand0_req_hdr`` to ``use_dedicated``
   * - credit check from registers
     - -77.7
     - -162.8
     - 4
     - tag queue read pointer to the reorder macro's ``ren_in``
   * - read enable from the drain entry
     - -19.8
     - -530.9
     - many
     - ``u_nand0.u_rob.drain`` to the ``stored`` bits; hub lanes into ``u_bank1``

The last run is within the 47 ps (5% of the period) allowed at placement. Its remaining misses are the drain pointer's clear of the 128 ``stored`` bits and the hub's lanes into the far partition, which the clock tree and timing repair stages take up. Hold was not repaired at this stage (worst -6.6 ps before the clock tree).
