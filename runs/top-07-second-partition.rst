Top routed on the second partition's views
==========================================

The top was built again from synthesis on the views of the partition routed with its return lanes on a load enable (runs, bank-04), with the RTL of commit ``b7c8518`` and the flow of ``d4cb960``. Nothing in the top's scripts changed for it. The floorplan, pins and M4 track phases follow from the partition's outline, which kept its size of 189.65 x 176.04 um.

Global routing started 22,911 tracks over capacity and ended with none over after its rerouting passes. The detailed route ended with no violation, and the antenna check found none.

Figures
-------

Flow timing on extracted wires after the ECO stage.

========  ==============  ================
corner    setup WNS (ps)  hold WNS (ps)
========  ==============  ================
slow      +18.6           +28.0
fast      +187.7          +8.6
========  ==============  ================

The figures are the flow's own timing of the top alone, with the partitions by their Liberty views, whose paths to the SRAMs rest on typical-only macro views and are estimates. The sign-off's whole run of this layout has not been made.
