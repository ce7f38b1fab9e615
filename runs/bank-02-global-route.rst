Partition global route: capacity cut and the hot spot at the pins
=================================================================

The first global route of the partition, on M2 to M6 with no cut of the layers' capacity, ended without overflow after six rounds. The router still warned of one crowded region:

::

   [INFO GRT-9011] Tightest area (123.1, 67.3) (125.4, 69.5) um: 119% of what detailed routing can fill; 10.6% of the die is above 100%.

Average use was 30.7% of the tracks (M4 37.8%, M6 37.9%), and the cells fill the lower three quarters of the core beside the spine pins, where the request and return bits fan out to the slots and lanes.

The platform's own global-route setting cuts each layer's capacity by a quarter, which should spread the wires out of such a region before detailed routing. With that cut the route ended over the cut capacity on 3,215 gcell edges by 3,378 tracks, all with free tracks left, and stopped gaining after 23 rounds. The overflow lay in a band from x = 103 to 145 um and y = 25 to 115 um, in stripes at the 5.4 um pitch of the M5 straps, and the tightest area stayed where it was (123.1, 60.4 um, 115%). Setup on the global routes was 3 ps worse and the wire 1.6% longer.

The cut is therefore left out: it moves no wire out of the region that matters and only takes the route from zero overflow to some. The crowding near the pins comes from the pin density on the spine edge and the straps, and its effect is judged by the detailed route's markers.

Figures
-------

Global route stage, after repair: setup at the slow corner, hold at the fast corner.

==============================  ========  ==========  ===============  ================================  ============
capacity cut                    WNS (ps)  TNS (ps)    hold WNS (ps)    overflow (tracks on gcell edges)  wire (um)
==============================  ========  ==========  ===============  ================================  ============
none                            -21.7     -801.9      +10.0            0                                 955,201
a quarter of each layer         -24.9     -1,249.2    +10.1            3,378 on 3,215                    970,803
==============================  ========  ==========  ===============  ================================  ============

Both runs miss setup only on the clock gate enables described in "Partition clock tree: clock gates clocked too early".
