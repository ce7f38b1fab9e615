Top with the port reference read on the wires
=============================================

The third whole sign-off of run top-08 failed two checks that the flow had passed (runs/signoff-runs.rst):

::

   FAIL  electrical   12 of 13 items passed, 6311 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cpu_req_valid, nand0_req_valid
   FAIL  slack        35 of 36 items passed, 6315 s
           fail setup/func/SS: -0.005662 ns (at least 0), host_req_data[85] to u_host.u_issue.head[85]$_DFF_P_/D; 56 of 24649 endpoints miss, by 0.1055 ns in all

The flow had read +9.4 ps on the same layout. The layout was built again from synthesis on a new machine with the flow of ``8823279`` (four threads), which gave the same databases and the same figures, and the sign-off's slack check on it failed alike.

Port reference
--------------

Every port budget counts from the clock arrival at one register, the one nearest the mean arrival at both corners, which the SDC picks when it is read. Every stage behind the tree read the SDC right after opening the database, before its parasitics, so the flow picked its reference from clock latencies without wires. The sign-off picks it on its own extraction. The two references were 23 ps apart at the slow corner, and every input path lost that much at sign-off:

=====================  =============================================  ============================
reading                reference register                             late arrival, slow (ps)
=====================  =============================================  ============================
flow, before wires     ``u_dram.u_issue.shared[11]``                  667.6
sign-off               ``u_nand1.u_issue.spare_header[7]``            690.6
=====================  =============================================  ============================

The registers' mean arrival on the flow's extracted wires was 628.4 ps at the slow corner and 362.0 ps at the fast one, and every one of the 9,931 registers of the spine lay within 40 ps of it, so any reference picked on real wires stands within a few ps of the mean. Each stage behind the tree now reads the SDC again once its wires are estimated or extracted, and the parasitics once more, since a load set after them is timed wrongly. The flow's reference on the final layout became ``u_hub.g_return[3].data_q[35]`` (673.0 ps), and the sign-off's ``u_nand1.u_output.entry[0][136]`` (685.1 ps).

Port buffers
------------

Both ports had a buffer after detailed placement (``rebuffer8965`` and ``rebuffer8983``), and setup repair after the tree took each out, leaving the port wired straight to an AND gate. The hold buffer trim of the ECO stage was not the cause, as first thought. The port nets are now kept from detailed placement on (``setDoNotTouch``), clock ports aside, and repair sizes the port buffers instead of removing them.

Figures
-------

Flow timing on extracted wires, and the sign-off's slack and electrical checks alone (``--only slack,electrical``).

============================  ==================  ==================  =================  ======================
layout                        flow setup (ps)     flow hold (ps)      sign-off setup     sign-off port_buffers
============================  ==================  ==================  =================  ======================
top-08 after the trim         +9.4                +9.7                -5.7               2 ports bare
top-09                        +10.0               +9.8                +1.4               pass
============================  ==================  ==================  =================  ======================

The worst sign-off path of top-09 runs from ``host_req_data[11]`` into ``u_host.u_issue.head[11]``, through six hold buffers, and the sign-off still reads the clock about 2.5% slower than the flow's extraction does, so about 9 ps of the flow's margin is gone at sign-off.

Two further ideas were tried on copies of this layout and not kept. An ECO setup margin of 20 ps in place of 10 ended at +6.5 ps in the flow, worse than the 10 ps margin. On top-09 the trim takes 5 hold buffers out, against 36 on top-08. A trim that takes several hold buffers off a path, as far as the least hold slack through them covers twice their delays, also took 5 and ended at +10.0 ps, no better. The hold buffers on the issue heads' input paths stay the largest loss on the ports: the heads sit behind clock gates, clocked about 60 ps after the mean at the fast corner, and each ps of hold padding there costs about two and a half at the slow corner.
