The outline is an L: a rectangle of width W and height H = W / 1.6 whose
northeast corner, 0.35 W by 0.40 H, is left for the uplink MAC. The die is the
bounding box. The notch is a hard placement blockage and a routing
obstruction on every layer, its rows are cut, and the power grid stops at its
edges. The L's area is 0.86 W H, and the outline follows from 52% utilization
of standard cells and macros over it.

The floorplan script takes the synthesized cell area without the buffers that
ABC leaves, adds the tie cells and the area that scan replacement will add
(the scan flop is larger than the plain one), and derives the outline. For
the three-lane RTL of run trial2 that is:

=================================== ===========================================
Quantity                            Value (trial2)
=================================== ===========================================
Standard cells, scan included       0.991 mm2 (0.908 synthesized, less
                                    0.085 of ABC buffers, plus 0.013 of ties
                                    and 0.155 of scan)
Macros                              1.354 mm2 (8 two-port, 3 single-port)
L core at 52%                       4.509 mm2
Die                                 2,927.52 by 1,829.52 um
Notch                               1,024.80 by 733.32 um, from x 1,902.72
                                    and y 1,096.20 um
=================================== ===========================================

The outline is frozen with the RTL at commit 0149c52, and the run on it
(lanes3) gives the same die and notch with 0.993 mm2 of standard cells, for
51.9% over the 4.522 mm2 L core.

The eight banks form two quads, one a direction. A quad is two macros facing
down (R0, pins at the bottom) over a spine, and two facing up (MX) under it,
so all four pin edges face the spine, whose logic reaches the lanes through
its open ends. Side by side the macros leave a 40 um channel, so a quad is
2 x 685.49 + 40 = 1,411 um wide. The transmit quad sits high in the column
west of the notch and the receive quad low in the long arm, both against a
310 um west zone that holds the queue-manager pins and the lanes' west
stages. The three context macros stand in a row in the south corridor under
the receive quad.

The plan fits when two conditions hold, and the macro script prints both:

=================== ======================================================= =======
Condition           Sum (trial2)                                            Result
=================== ======================================================= =======
Across, west of the west zone 310 + quad 1,411 + channel 100 = 1,821 um,    fits
notch               against 0.65 W = 1,903 um
Up the west column  south corridor 250 + two quads 1,159 + middle corridor  fits
                    310 + top margin 40 = 1,759 um, against H = 1,830 um
=================== ======================================================= =======

The middle corridor between the quads comes out at 377 um. Macros are placed
only as R0 or MX and carry a keep-out halo.

Pins are placed by port prefix: ``qm_`` on the west edge, ``up_`` lane 0 on
the notch's west face (283 pins at a 2.48 um pitch) and lane 1 on its south
face (283 pins at 3.52 um), ``cl_`` on the east edge below the notch, and the
configuration, test, clock and reset pins on the south edge. Signals route on
Metal1 to Metal5.
