power-01: power by level, unit and class at release 1.1
=======================================================

The first run of the power table took release 1.1's whole sign-off of both levels, the partition's run bank-signoff-7 and the ECO top's run eco-signoff-1, both from ``make signoff`` on a clean checkout of commit ``9bdd383`` (runs/bank-signoff-7.txt, runs/eco-signoff-1.txt). The command was::

   make power-table POWER_BANK_SIGNOFF=<partition folder> POWER_TOP_SIGNOFF=<top folder>

with the two variables set to release 1.1's sign-off folders of ``xbar_bank`` and ``xbar_eco``. tests/power_table.py read each level's report, the power run's table of instances, the macros' Liberty as the power run read it, the workload's activity and the routed netlist, and the stated macro power of the limits (``power.macro_mw``). Both levels add up to their reports. Every figure that the script checks (power, internal, switching, leakage, macro, clock, sequential and combinational power) agrees with the report to better than 0.0001%, against the 0.1% allowed.

The top counts each of its four partitions (``u_bank0`` to ``u_bank3``, whose rows read 0 in the top's table) with the partition's own 56.877 mW, and adds 2.5 mW to each reorder macro and 5.0 mW to each bank macro on top of its Liberty power. That accounting reproduces ``macro_power_mw`` at both levels (32.690 mW and 328.104 mW).

Subsystem by class
------------------

===================================  ========  ===============  ==============  =========
class                                top (mW)  partitions (mW)  subsystem (mW)  share (%)
===================================  ========  ===============  ==============  =========
memories (Liberty)                     70.595           50.760         121.355       33.0
memories (stated full-rate power)      30.000           80.000         110.000       29.9
flops                                  13.578           31.581          45.159       12.3
other logic                             5.081           22.387          27.468        7.5
clock tree buffers                      6.193           20.854          27.047        7.3
repair and slew buffers                11.344           13.207          24.551        6.7
port buffers                            1.778            3.532           5.310        1.4
hold buffers                            1.972            2.515           4.487        1.2
remapped gates of the timing repair     0.052            1.335           1.388        0.4
clock gates and their copies            0.015            1.338           1.353        0.4
ECO cells                               0.015            0.000           0.015        0.0
total                                 140.624          227.509         368.133      100.0
===================================  ========  ===============  ==============  =========

The classes follow the power run's instance names. The clock tree is every buffer and inverter found by tracing back from the clock pins through the clock gates (``clkbuf*`` and ``clkbuf_leaf*`` at both levels, and the top's 12 ``rob_clock_buffer*``), and exactly these cells and the clock gates make up the report's ``clock_power_mw``. The repair class holds ``rebuffer*``, ``load_slew*``, ``max_length*``, ``fanout*`` and ``wire*``. The ``remap*`` cells are gates, not buffers, and stand apart. The ECO cells are the ``eco_*`` gates and the 129 ``status_buffer*`` cells beside the start nets. Other logic is the synthesized cells with names like ``_N_``, and no other name fell into it. The partitions column is four times the partition's own run. The largest units are the four partitions at 58.1 to 58.6 mW each (with the port buffers and repeaters of the top that drive them), the six stations at 20.4 to 20.8 mW each, of which 16.8 mW are their two reorder macros, and the hub at 9.3 mW. Inside the partition each ``u_unit`` draws 11.1 to 11.3 mW, of which 8.2 mW are its bank macro, and ``u_return`` 4.6 mW.

Memories
--------

==================  ======  ============  ===============  =========  ============  ==============  ===========
cell                count   Liberty (mW)  clock pins (mW)  rest (mW)  enable duty   gated clock     stated (mW)
                                                                                    pins, estimate
                                                                                    (mW)
==================  ======  ============  ===============  =========  ============  ==============  ===========
fakeram_256x128     16      50.760        45.885           4.875      ce_in 0.36    16.944          80.000
                                                                      to 0.38
fakeregfile_128x64  12      70.595        68.826           1.768      wen_in 0.49,  50.145          30.000
                                                                      ren_in 0.96
total               28      121.355       114.711          6.644                    67.089          110.000
==================  ======  ============  ===============  =========  ============  ==============  ===========

Causes
------

The memories' clock pins are the largest single item, 114.7 mW or 31% of the subsystem. Each macro's Liberty charges 1.345 pJ on every rising and every falling clock edge with no condition on the enable, and the workload toggles every memory clock pin at the full 1.066 GHz. That gives 2.868 mW a pin, on one pin of each bank macro and on both ``rclk`` and ``wclk`` of each reorder macro, which share one clock net. The four bank macros' internal power is the same to 0.01% although their ``ce_in`` duty differs, which shows that the charge does not follow the enable. The lines are from the bank macro's Liberty, the partition's activity and its instances.tsv, and from the top's activity and instances.tsv for a reorder macro::

   pin(clk)   {
       internal_power(){
           rise_power(fakeram_256x128_energy_template_clkslew) {
               values ("1.345, 1.345")
           fall_power(fakeram_256x128_energy_template_clkslew) {
               values ("1.345, 1.345")
   set "::so::activity(u_unit0.u_ram.u_macro.clk)" {2.1322e+09 0.499988}
   set "::so::activity(u_unit0.u_ram.u_macro.ce_in)" {4.47872e+08 0.375188}
   u_unit0.u_ram.u_macro  fakeram_256x128  0.0028771779034286737  0.00015971498214639723  0.00012889999197795987  0.0031657929066568613
   u_unit3.u_ram.u_macro  fakeram_256x128  0.0028771969955414534  0.00014509614265989512  0.00012889999197795987  0.0031511930283159018
   set "::so::activity(u_cpu.u_rob_ram0.u_macro.wen_in)" {1.66416e+08 0.499859}
   set "::so::activity(u_cpu.u_rob_ram0.u_macro.ren_in)" {2.09329e+07 0.969823}
   u_cpu.u_rob_ram0.u_macro  fakeregfile_128x64  0.005737973377108574  1.213020095747197e-5  0.00012889999197795987  0.005879003554582596

A clock gate driven by each pin's enable would leave about 67.1 mW, 47.6 mW less, as an estimate from the energy times the enabled cycles. Most of the gain is in the bank macros (28.9 mW over the four partitions) and in the reorder macros' write ports (17.4 mW). The read ports would keep almost all of theirs, because ``ren_in`` is high in 96% of the cycles. The station's reorder logic asserts the read enable whenever the drain entry holds a beat, whether or not the read is used.

The stated macro power comes next, 110 mW or 30% of the subsystem. It is the configuration's full-rate figure for each macro, and it is added to the Liberty power, which already charges the clock on every edge, so it does not depend on the workload and gating would not change it. The plan takes the sum as an upper bound (Plan, section IR drop).

Among the standard cells, flops lead with 45.2 mW, of which 31.6 mW are in the four partitions (14,137 flops each). The clock tree draws 27.0 mW, mostly the partitions' leaf buffers. The top's repair and slew buffers draw 11.3 mW, more than its clock tree. Of the 11.2 mW of its ``rebuffer`` and ``load_slew`` cells, 9.2 mW are switching power, that is the charge of the long spine wires that they drive, and most of it is attributed to the hub (5.9 mW of flat cells).

Checked, and not
----------------

The script fails on a damaged line, a dropped row, a total off the report, a missing table and a report without its power figures. tests/cases/power_bad_table.sh fed it each of these on copies of the partition's inputs, and all five failed with the expected message (``make power-table-cases``). The activity comes from a run without cell delays, so glitch power is not in the sign-off's figures or in this table. The gated clock power is an estimate and was not run through the power analysis. The split of flat-named cells over the units follows the routed netlist evenly at each fanout and is an attribution, not a measurement. The partition's per-class figures at the subsystem level assume that all four copies draw what the one partition run drew.
