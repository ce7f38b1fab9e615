Design review
=============

The plan was checked against the requirements before design work by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across the partition boundary and the corners, the clock, reset and power plans, and the design's own hazards. Each entry below is a case that broke the plan, with the change that followed and the test or run that covers it. Cases 11 and 12 were found later, when the revised plan was checked the same way. The following cases were worked through by reasoning and showed no fault: one port's reads after its own writes, slot credits that never overrun, a stalled ``P_rsp_ready`` that blocks only its own port, 8-beat bursts that wrap and still touch eight banks, the partition's pins in about 97 um of M4 and M6, about 1,200 spine wires against about 2,550 tracks on M5 and M7, every one-cycle hop estimated within about 660 ps at the slow corner, the IR split and the SLVT cap.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - With one landing register for each return lane, freed by a credit registered at both ends, a lane carried a beat every 4 cycles. Four lanes gave a port exactly 1.0 beat a cycle, one added station cut it to 0.8, and any collision at the reorder write lost a cycle for good.
     - serious
     - The final return stage takes straight from the partitions' return lane registers and answers in the same cycle, so a lane moves a beat every cycle and the hub needs no landing buffer. Shared slots for each port and partition were added (four since cases 12 and 15).
     - ``+test=workload``, ``port_gbps_min`` for reads, writes and a mix on the RTL
   * - R2
     - The uncontended read was counted one register short. Recounted, it took 9 cycles, or 10 with an output register in the SRAM wrapper.
     - serious
     - The pipeline table names the register loaded at the end of each cycle. The slot is the SRAM's second register and the wrapper has none. The first beat was on the pins in cycle 8, with 3 cycles spare. Since case 15 it is on the pins in cycle 9.
     - ``+test=latency`` on the RTL and on the routed netlist
   * - R3
     - With the port logic in the hub and ``P_rsp_ready`` taken into a flop at the pins, the output moved only every other cycle, and a stall in the hub could not stop the input skid buffer 300 um away in time.
     - moderate
     - The port logic and reorder buffer moved into a station by the pins, where ``P_rsp_ready`` acts on a 3-entry output FIFO. The hub holds only registers that never stall.
     - ``+test=backpressure``
   * - R4
     - A core reset alone in the middle of a write burst. The requester, not reset, sent the remaining beats, which the cleared port took as a new burst. Every later burst was then misframed and a read was never answered.
     - serious
     - Every write transfer carries its own header, whose ``len`` counts down to 0 on the last beat, so the port keeps no framing state.
     - ``+test=core_reset``, with write bursts cut part way and a read in the first cycle after the reset
   * - R5
     - A one-cycle core reset reached the hub before the partitions. A return in flight then landed in the cleared hub, raised a credit above the slot count and marked a free reorder entry valid, which later returned stale data and hung the port.
     - serious
     - The synchronized core reset is stretched to at least 16 cycles and reaches the stations, the hub and the partitions through pipelines of equal depth.
     - ``+test=reset_pulse``
   * - R6
     - The core's copy of the weights had no reset and loaded only on a toggle. It was unknown at power-up without an APB write, stale after two APB writes during a core reset, and reloaded to the defaults by an APB reset alone.
     - serious
     - The copy resets to the defaults and loads the APB registers by handshake after each core reset, each APB write and each APB reset, within a stated number of core cycles.
     - four-state reset simulation without an APB write, ``+test=core_reset``, ``+test=apb_reset``
   * - R7
     - A weight of 0 never refills, so that port hangs. A weight of 15 cannot buy more than about 3 grants in 7 cycles at one bank, because of the slot loop.
     - moderate
     - A write of 0 is refused with ``apb_pslverr``. The specification states which shares can be reached.
     - ``+test=weights``
   * - R8
     - The outline had no room for the DRAM channel. Three quarters of a 480 um height held two 175 um partitions and left 10 um for both the column gap and the channel, against about 12 um needed for 294 wires on M4 and M6.
     - serious
     - The column gap (6 um) and the DRAM channel (12 um) are fixed first, and the height follows, about 496 um. As built on run top-10, with the partitions moved onto the top's tracks, the column gaps are 5.92 um, the DRAM channel 11.76 um and the height 494.64 um.
     - floorplan check in CI; channel widths and cells in the channels on the routed top (runs/measure-4.txt); the top's global route on run top-10 left 6 tracks over capacity, which the detailed route cleared with no violation (runs/top-10-rob-grid.rst)
   * - R9
     - The cell estimates did not close. The partition's flops alone were 9,300, which left about 1,000 um\ :sup:`2` for all other cells at 48% in 120 x 175 um. A realistic count was 28,000 to 30,000 cells.
     - serious
     - The estimates were corrected (partition about 29,000 cells, spine about 17,000) and the partition widened to about 135 x 176 um. ``BANKS_PER_PART`` stays at 4, since 2 cannot meet the throughput target. The frozen RTL synthesizes to 53,028 cells in the partition and 39,873 in the spine, and the floorplan now sizes the partition from its synthesized cells: 210.55 x 176.04 um, 72,613 cells routed at 48.3% (runs/bank-05-outline.rst).
     - synthesized cell count of each level (Plan, section Cells) and the sign-off's size check (runs/bank-signoff-4.txt, runs/top-signoff-4.txt); the partition's utilization in the floorplan check in CI and on the routed layout (runs/measure-4.txt)
   * - R10
     - ``scan_en``, timed in ``func`` as a 0.330 ns input, had to reach about 10,000 pins up to 740 um from its pin in 580 ps.
     - moderate
     - ``scan_en`` is held by case analysis in both modes.
     - timing of both modes at the slow and fast corners, and the scan shift simulation through every chain
   * - 11
     - A write burst cut by a core reset still got a completion. The requester sent the remaining beats after the reset, each with its own header, and the last one was answered although the first beats had been dropped.
     - serious
     - Fixed in the specification. A core reset cancels a partly sent write burst. The requester, which must see the reset itself, never sends the remaining beats and sends the whole burst again from its first beat (Interface, section Resets).
     - ``+test=core_reset``, with bursts cut part way
   * - 12
     - The slot counts may be too few for one-beat and mixed-length bursts, which put several beats on one bank far more often than the 8-beat workload that set them.
     - moderate
     - Fixed. The sizing model, run with one-beat and mixed-length bursts besides the 8-beat ones, set the counts to 2 dedicated and 3 shared slots, and 4 shared once the partition's input register (case 15) lengthened the loop, 72 a partition. The first plan's 2 and 1 gave 0.9777 beats a cycle with one-beat bursts, against the target of 0.9966.
     - sizing model in model/sizing, and ``+test=workload`` with one-beat and mixed-length bursts
   * - 13
     - The interface let a write beat with ``len`` other than 0 leave the port's count once written. The station frees reorder entries only in order, so with the return channel stalled a port took 7 bursts of eight write beats, where the text promised 32.
     - moderate
     - Fixed in the specification. Such a beat counts until every response ahead of it has left the reorder buffer, and the interface gives what a stalled port accepts: exactly 32 one-beat reads, exactly 16 read bursts of eight beats, and at least 32 write transfers.
     - ``+test=full``
   * - 14
     - The station made the credit check of the next beat a cycle ahead from the request pins, so ``nand0_req_hdr`` reached a flop through the skid select and the bank decode. It missed placed timing by 39 ps and broke the rule that every input lands in a flop at the pins.
     - serious
     - Fixed in the RTL. The check reads only the head beat's address register and the credit counters.
     - placed timing of the top at the slow corner (runs, top-01)
   * - 15
     - Each slot's 128 data registers sit behind one clock gate whose enable is decoded from the request lane. The placer spreads the registers over the partition, so the gate is clocked about 250 ps before them, and an enable from an input port has the 0.36 ns left inside the partition less 250 ps and the gate's setup time.
     - serious
     - Fixed in the RTL. Every request lane now lands in a register at the partition's pins, and the slot is written a cycle later, so the load decode and the gate enables start from a flop. The uncontended read takes 9 cycles (bound 11), and the credit loop 8, for which the shared slots went from 3 to 4 a port. The clock tree stage also copies each gate for every group of at most 16 registers within 50 um, which alone had brought the miss from 119 ps to about 11 ps.
     - clock tree stage of the partition (runs, bank-01), ``+test=latency``, ``+test=workload``
   * - 16
     - The partition's sign-off missed setup by 11.9 ps on the take path. ``ret_take`` enabled the return lane's clock gate, whose copies are clocked 105 ps before the lane registers and need 65 ps of setup, out of the 0.31 ns that the take path leaves inside the partition.
     - serious
     - Fixed in the RTL (``b7c8518``). The return lane registers load through an enable at their own clock, so the path ends at a register's setup check. Placed at the slow corner the partition then had 25.3 ps to spare, and routed +10.5 ps (runs/bank-04-return-lane-enable.rst). On the outline of run bank-05 the flow's final setup slack is +7.0 ps, and the partition's whole sign-off passed with setup +6.1 ps and hold +9.6 ps at the worst corner of both modes. With the budgets split again, run bank-06 passed its whole sign-off with setup +7.3 ps and hold +8.9 ps, and flat across both routed levels ``ret_take`` reaches the partitions' pins at 521.3 ps against its budget of 600 ps, and ``ret_valid`` uses 647.7 ps of its 0.70 ns outside (runs/bank-06-budgets.rst).
     - partition sign-off, setup in ``func`` at the slow corner (runs/bank-signoff-6.txt)

Release 1.1
-----------

Release 1.1 adds the read-only ``STATUS`` register at 0x018 (Interface, section APB registers) as a functional ECO on the routed top of release 1.0, and the partition does not change. The plan of the change was checked for faults against the requirements and the release 1.0 specification before its RTL was changed, and the cases below were then fixed in it. The following showed no fault: the idle condition built from the station's transfer count, its skid and spare registers and an open-burst flag, a core reset alone and the first cycle after it, a refused write to 0x018 that leaves the weights and their load alone, reads of every other address, a synchronizer for each bit with no agreement needed between the bits, the crossings' bounds in ``shift`` and the scan chains with no port added, the items and goals of the sign-off's ``frozen`` check, and the testbench's time limit.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - The idle bits crossed to the APB pin registers at the left edge of the band, about 550 um from the host station. A repeated wire takes 1.6 to 1.95 ps/um at the slow corner, and a crossing of 1 um already uses 168 ps, so the host bit needed about 1,050 to 1,240 ps against the 938 ps that the crossing constraint allows (``set_max_delay -ignore_clock_latency 938``).
     - serious
     - The synchronizers are placed in the spine beside those of the weight load (about x = 227 to 236 um, y = 247 to 271 um), where ``apb_pclk`` already has leaf buffers. The longest crossing is then about 350 um (NAND0), an estimated 730 to 850 ps.
     - whole sign-off of the ECO, with slack in ``func`` and ``shift`` at every corner, and the bus slack of the crossing wires measured on the ECO's routed top. Run eco-02 passed both; the crossings are 131 to 170 um of routed wire, and the worst (NAND0) has 568.4 ps to spare (Plan, section Release 1.1)
   * - E2
     - ``+test=weights`` read 0x018 back and expected ``apb_pslverr`` high with data 0, so it fails on the patched design. The testbench already has twelve runs, the sign-off's limit, so a run of its own for ``STATUS`` would fail the design check.
     - moderate
     - ``+test=weights`` expects ``STATUS`` at 0x018 with ``apb_pslverr`` low, and the ``STATUS`` checks go into existing runs (``+test=backpressure``, ``+test=core_reset`` and ``+test=apb_reset``).
     - testbench runs and design check of the ECO's sign-off, both passed in run eco-02 with twelve runs
   * - E3
     - The sign-off configuration has no entry for the RTL files. Left at the design file of release 1.0, the testbench would run on the old RTL, and the rtl check would compare the ECO's netlist with that RTL and fail.
     - moderate
     - The ECO's configuration names a design file of its own, which lists the patched RTL and testbench.
     - whole sign-off of the ECO (design, testbench, rtl and equivalence checks on the patched RTL), passed in run eco-02
   * - E4
     - Synchronizers cleared by the APB reset would make the first read after it, which release 1.0 serves like any other, return ``RUNNING`` 0 while the core runs and every ``IDLE`` bit 0 while every port is quiet.
     - moderate
     - The idle and running synchronizers of ``STATUS`` have no reset. ``apb_pclk`` runs through an APB reset, so they hold the present state.
     - ``+test=apb_reset``, with a ``STATUS`` read in the first APB transfer after an APB reset alone, in mid-traffic and with every port quiet, and the four-state reset check with the new bits, both passed (runs/eco-signoff-1.txt, runs/checks-9.txt)
   * - E5
     - The ECO stage had no repair step. A 550 um net from a new flop's QN carries about 94 fF against the 46 fF that DFFHQNx1 allows, and the new scan links need hold buffers. The repair stage of release 1.0 runs detailed placement over every cell and trims hold buffers, which moves and removes cells of the start database and fails the ``frozen`` check.
     - moderate
     - Every instance of the start database is locked first. Design and hold repair run on the new nets alone, and detailed placement moves only new cells.
     - ``frozen`` check of the ECO's sign-off with its goals (no cell moved), the electrical and slack checks, and the scan shift simulation through the changed chains, all passed in run eco-02 with 348 cells added, 41 removed and none moved (runs/eco-02.rst, runs/checks-9.txt)

Release 1.2
-----------

Release 1.2 gates each bank SRAM's clock with ``ce_in`` and each reorder macro's write clock with ``wen_in`` (Plan, section Power), and builds both levels whole from the merged RTL of release 1.1. The gates and their placement were committed before the plan of the change was checked. The check was made against the requirements, the plan and the change itself while the release build ran, so its findings are covered by that build's runs and by the checks added after it. One standalone simulation compared both new wrappers with release 1.1's for 200,000 cycles of random enables, rows and data, with unknown enables at the start and windows with ``scan_en`` high, once with the project's gate model and once with the kit's cell, and saw no difference in read data. The following showed no fault: the enables' arrival (each is a register or one gate from one, and the gate's latch gives it the whole low phase), reads and the read data held between accesses, same-address reads and writes in the reorder macros with ``rclk`` free, shift mode and the scan chains, unknown enables at power-up, the partition's outline and the top's pins, and the pipeline, ports and bus plan, which do not change.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - The plan did not describe the gated memory clocks, the split of each reorder macro's two clock pins at the top (``rclk`` on a buffer of its own and ``wclk`` behind its gate, both fed from the nearest leaf's input net), or the release's power goal. The partition's constraints still named only the slot clock gates as the test enable's loads.
     - moderate
     - Plan, sections Clocks, resets and test, Memories and Power, describe the gates, the top's clock pins and the goal with its derivation. The comment in the partition's constraints is left as it is, because any change to that file reruns every stage of the signed-off build. It is corrected with the next change of the constraints.
     - none runs on documents
   * - P2
     - Six of the 12 hand-made mutants of the gates pass the locked testbench. Five of them (a gate held open by its enable or test enable, and the write gate opened by reads too) give the macro clock edges in cycles without its enable, so they change the power alone. A gate's enable stuck at 1 cannot be seen by scan either, because the macros are black boxes.
     - moderate
     - A check outside the locked testbench (``make check-gate-edges``, in CI) counts, at every gated memory clock pin, the clock edges in cycles without the macro's enable and the enabled cycles without an edge. The power table fails where a gated pin toggles more than 5% above its enable's duty.
     - tests/gate_mutants.sh with the edge check beside the testbench caught 12 of the 12 mutants (runs/mutants-gates-2.txt). The mutant with ``ce_in`` held high behind the gate is caught only because the check holds each clock to its macro's own enable pin, and it changes nothing at the pins
   * - P3
     - The power table estimated a gated clock pin's power from its enable's duty on top of its measured rate, so the gating was counted twice, and its text said that every memory is charged on every cycle.
     - minor
     - The table finds the gate in front of each memory clock pin in the routed netlist and gives a gated pin's measured power, and its text follows the data.
     - ``make power-table`` on the sign-off of run power-02, and ``make power-table-cases`` with a gated pin toggled in every cycle
   * - P4
     - The top has no check of the reorder macros' clock arrivals, as the partition has for its SRAMs. ``wclk`` now comes through an ICG and trails ``rclk`` by an estimated 11 to 26 ps with its wire, and the gate's enable setup is referred to a clock pin one buffer ahead of the leaves.
     - minor
     - The routed measurement reports every macro clock pin against its level's registers, and each reorder macro's ``rclk`` to ``wclk`` difference, with the partition flow's bound of 25 ps.
     - ``make measure-targets`` on the build of run power-02: the 16 SRAM clock pins lie within 3.0 ps of their partition's mean, the reorder macros' ``rclk`` pins 3.7 to 25.3 ps after the top's mean at the slow corner, and the ``wclk`` pins 31.6 to 52.8 ps after it (11.3 to 28.1 ps at the fast corner), 27.2 to 28.2 ps after ``rclk``. Sixteen pin rows miss the bound. Release 1.1's top, rebuilt from its commit and measured the same way, had both clock pins of every reorder macro 32.9 to 56.4 ps late at the slow corner. The write pins' hold (worst +20.3 ps, fast corner) and the gates' enable setup (worst +168.1 ps, slow corner) are met. Feeding each gate one stage further up was tried on a scratch route and overshot (``wclk`` up to 35.1 ps early at the slow corner) while two ``rclk`` pins stayed over the bound, so the top is left as built and the miss is listed in signoff/pending (runs/power-02.rst). On run power-04, the release build, the SRAM pins again lie within 3.0 ps, the ``rclk`` pins 3.1 to 25.1 ps after the top's mean and the ``wclk`` pins 31.0 to 52.6 ps after it at the slow corner (12.4 to 27.7 ps at the fast corner), and the same 16 rows miss (runs/measure-9.txt)
   * - P5
     - The saving was an estimate, 47.6 mW against a margin of about 10 mW to the goal, and it exists only because the macros' views charge the clock energy on every edge. A compiled SRAM whose clock energy follows its enable would gain far less.
     - minor
     - None to the design. Plan, section Power, states that the gain rests on the macros' views, and the sign-off's power check measures it, since it takes every clock pin's activity from the workload.
     - the power check and the top's ``power_mw`` goal in run power-02: the subsystem draws 320.6 mW against the goal of 331 mW, 47.6 mW below release 1.1 (runs/power-02.rst); run power-04, the release build, 320.361 mW (runs/power-04.rst)

The buffer ahead of the lower partitions' clock pins (Plan, section Clocks, resets and test) was checked the same way after it was committed, against the flat figures of run power-02 and of a scratch build of the top with it, while its release build ran. The following showed no fault: every path class into and out of the lower partitions in the scratch build's flat run at both corners and in both modes (requests, return lanes, the take path, which depends on the return lanes of all four partitions, weights, reset and scan), the scan shift on the same tree, mirrored placement, with both buffers placed legally in the spine, and the partition's Liberty, whose clock arcs are indexed by the transition at ``clk`` and so still describe a pin driven by the buffer.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P6
     - The miss that the buffer cures has no failing path behind it. ``ret_data`` of ``u_bank2`` has the same flat hold figure in both modes, and fails only the partition's ``shift`` budget of 0 ps, while ``func`` allows -20 ps. The plan gives -20 ps for the return lanes with no mode, and no reason stands for the stricter ``shift`` value. The buffer takes real margin elsewhere (hold of ``rst_n`` of ``u_bank3`` at the fast corner from 25.3 to 8.4 ps in the scratch build).
     - moderate
     - None in release 1.2. A change of the partition's constraints reruns the partition and its views, and the signed-off split is kept. The next change of the partition's constraints must either give the ``shift`` value a reason or make it that of ``func``.
     - flat timing of power-02 (``func`` and ``shift`` rows of the same pin, runs/measure-8.txt)
   * - P7
     - One fixed cell corrects an offset that changes with each build and corner. The lower partitions were 12 to 13 ps early at the slow corner in release 1.1 and 26 to 28 ps in release 1.2, and the buffer adds about 37 ps at the slow corner and 18.5 ps at the fast one whatever the tree did. On release 1.1's tree it would have left ``rst_n`` of ``u_bank3`` short of hold (an estimate by adding offsets). The flow's comment says the buffer brings the partitions level with the top, but they end 9 to 11 ps late at the slow corner.
     - moderate
     - The flat check judges every partition pin against its budget on each build, so a tree that the buffer no longer suits fails ``make measure``. Sizing the correction from the measured offset, with a bound in the flow, is left to the next change of the top's clock tree, which also corrects the comment.
     - flat timing on every build (runs/measure-9.txt for power-04)
   * - P8
     - The evidence for the change was the flow's extraction of one scratch route, which differs from the sign-off's extraction by more than the buffer. There ``req_data`` of ``u_bank2`` left 5.3 ps of its 630 ps budget, and nothing in the top's flow holds that budget.
     - moderate
     - The change is judged on the release build's flat run on the sign-off's extraction, with ``req_data`` of ``u_bank2`` and ``rst_n`` of ``u_bank3`` as the pins to watch.
     - flat timing of run power-04, the release build, on the sign-off's extraction: setup +13.9 ps and hold +9.8 ps, and all 48 partition pin groups within budget. ``req_data`` of ``u_bank2`` is the worst request pin at 613.5 ps against 630, ``rst_n`` of ``u_bank3`` the worst input hold at 9.3 ps (fast corner), and ``ret_data`` holds at least 15.8 ps in ``shift`` in every partition (runs/measure-9.txt)
   * - P9
     - The plan did not state the change: the cell, its place and the offsets that result. The Budgets text says that the hub's take registers are clocked after the partition's mean, which no longer holds for the lower partitions.
     - minor
     - Plan, sections Clocks, resets and test and Budgets, state the buffer, its place and the offsets of run power-04.
     - none runs on documents
   * - P10
     - The placement of the buffer falls back to a place above or below the partition when its clock pin is not on a side edge, which would put it in the column gap or the DRAM channel, where the legalizer would move it far or fail without a message. The plan's pin rule keeps every partition pin on the spine edge, so this cannot happen with the present pins.
     - minor
     - The stage should stop with an error there. Left to the next change of the top's clock tree, since a change of the stage now reruns the signed-off top.
     - channels-free-of-cells target (0 cells, runs/measure-9.txt)
