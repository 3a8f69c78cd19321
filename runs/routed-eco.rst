Incremental repair on the routed database
=========================================

Run rel5 signed off with setup at -0.640 ns (160 endpoints in functional
mode at the slow corner), hold at -0.076 ns at the fast corner, 24 output
hold misses on cl_tx_data, and 107 slew and 93 capacitance pins over their
limits at the slow corner. ``make eco`` repairs those on the routed database
of the main variant and writes variant lanes3eco. It used to route the whole
design again, which took about an hour, changed every net and lost setup in
run rel3eco (runs/routed-repair.rst). This record gives the two causes that
forced that, the fix for each, and the first incremental ECO on rel5.

Cause: the extraction rewrites the wires
----------------------------------------

Run in the ECO's own session, ``extract_parasitics`` orders every wire of
the database into paths that run through the pins. Net net1302, as the
router wrote it and after the extraction::

    New path: layer Metal2     point(ext) 1650240 472900 0, point 1650240 500220
    New path: layer Metal2     point 1648800 500220, point 1650240 500220
    New path: layer Metal1     point 1648800 500220, via Via1_YY

    New path: layer Metal1     point 1648800 500220, Iterm, via Via1_YY,
                               point 1650240 500220, point(ext) 1650240 472900 0, Iterm

The detailed router reads a point with an extension against the point two
before it in its path. Where the path turns just ahead of such a point, it
sees a diagonal and stops. On rel5's database the first ECO route stopped 20%
into its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1650.24, 472.9)
        end=(1648.8, 500.22), layer Metal2 on net net1302

with 12 more nets at SRAM pins and die-edge ports. 3,554 nets held the
pattern after an extraction in the session, and none in the session that
reads the SPEF instead. Taking their wires out as well (the remedy that
rel3's record proposed) gave 301,716 markers 30% into the first pass, so
that run was stopped. flow/eco_extract.tcl now extracts in
a session of its own and writes only the SPEF, and flow/eco.tcl reads it. A
check in eco.tcl still takes out any wire with the pattern, and it found none.

Cause: no estimate for the nets that the repair makes
-----------------------------------------------------

After ``read_spef`` the resizer has no parasitics source, so a net that it
makes or changes has no wire at all (EST-0027). The installed OpenROAD has
a routed source (``detailed_routing``, PR 6052), which ``repair_timing``
picks by itself on a routed block. It keeps the extraction for untouched
nets and estimates changed nets from the global routes, which it loads from
the guides. On rel5 those routes do not reach every pin of some nets, and
``repair_design`` on that source stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
        'rebuffer12625/X' and net 'net12624' at grid (1551600, 1004400):
        found route to 2 pins, expected 3

eco.tcl therefore sets the placement source (``est::set_parasitics_src
placement``). Untouched nets keep the extraction, and each net that the
repair makes or changes gets a Steiner estimate with the fitted wire values
of flow/layer_rc.tcl, scaled by 1.12 at the slow corner and 0.88 at the
fast one as the extraction is. That estimate does not see detours round the
macro rows, so setup is repaired to a margin of 0.05 ns. ``repair_timing``
keeps the placement source once repair_design has added a net, since the
block then reads as unrouted; on a block that still reads as routed, the
script keeps it to sizing. It removes no buffer, since that merges two routed
nets.

The ECO run
-----------

``make eco NUM_CORES=6`` from /work/eco, on a copy of rel5's build
(6 threads throughout):

=================================== ===========================================
Step                                Result
=================================== ===========================================
Extraction (own session)            57,090 nets, 2 minutes
repair_design                       180 buffers in 173 nets, 18 resized (49
                                    slew, 37 fanout, 87 capacitance nets)
repair_timing, setup                62 buffers, 77 resized, 59 pin swaps
repair_timing, hold                 98 endpoints, 105 hold buffers
Legalization                        436 new or changed cells, 57,568 locked
Nets with new or moved pins         971 (973 without a wire)
Repair session                      11 minutes
Detailed route                      11,890 markers after the first pass, 0
                                    after the seventh, 25 minutes with pin
                                    access
Antenna repair                      31 nets and 58 diodes, then 1 net and 2
                                    diodes, each round 15 to 17 minutes
Filler, finish, stream, picture     10 minutes
Whole ``make eco``                  76.5 minutes
=================================== ===========================================

Against rel5's netlist, the result has 347 new cells (87 wire, 70 fanout, 17
load_slew and 6 max_cap buffers from repair_design, 62 rebuffer, 105 hold)
and 78 cells of another size. RSZ-0032 reports 8 hold buffers, which is its
last pass only. None of them is a clock buffer. The other nets went into
detailed routing with their wires; how many of those the router moved while
it cleared its markers was not measured.

The flow's own view on the extraction, before and after the repair (flow
constraints, both corners in one session)::

    Before the repair:  setup -0.640 ns (TNS -29.62), hold -0.123 ns (TNS -3.66)
    After repair_timing: setup +0.048 ns, hold +0.050 ns

Sign-off
--------

Sign-off of the result, in its own folder (/var/cache/eco-signoff-1)::

    signoff run signoff/oam.toml --only slack,electrical,clocks,routing,antenna,placement,parasitics,corners \
        -D variant=lanes3eco -j 6 --out /var/cache/eco-signoff-1

against rel5's sign-off (/var/cache/rel5-signoff):

================================= ======================= =======================
Figure                            rel5                    rel5 with the ECO
================================= ======================= =======================
Setup, func and bist, slow        -0.640 ns, 160 ep,      -1.354 ns, 38 ep,
                                  28.19 ns in all         24.34 ns in all
Output setup, qm_tx_ready[1]      -0.027 ns               -0.056 ns
Hold, func, fast                  -0.076 ns, 7 ep         +0.031 ns
Hold, func, typical               -0.044 ns, 2 ep         +0.094 ns
Output hold, fast                 24 ep, -0.023 ns        pass
Slew pins, slow                   107 (4.29 ns)           44 (3.91 ns)
Capacitance pins, slow/typ/fast   93 / 20 / 2             20 / 4 / 4
Port-register skew, slow          0.507 ns                0.508 ns
Clock-pin slew, typical           pass                    112 ps, pass
Routing, antenna, placement       pass                    pass
Parasitics, corners               pass                    pass
Nets routed again                 \-                      973, and the diodes'
Repair and route                  \-                      76.5 minutes
================================= ======================= =======================

The repair closed every hold miss and most of the slew and capacitance
misses, and left 38 setup endpoints of 160, but the worst setup path is now
worse. It runs through a buffer that repair_design added to split rel5's
worst capacitance net (fanout9886, 712 fF)::

     5  314.2235    0.9844    0.6295    5.8589 ^ fanout9886/X (sg13g2_buf_2)
     6  552.5514    3.4760    2.8509    8.7098 ^ fanout16398/X (sg13g2_buf_1)
     3  211.7399    1.4345    2.5731   11.2829 v _53310_/Y (sg13g2_inv_2)
                                       -1.3535   slack (VIOLATED)

The worst capacitance pins are new buffers of the same kind (fanout16405/X
596 fF, fanout16398/X 553 fF, fanout16491/X 481 fF against 300), and the
worst slew pins are the diodes that the antenna repair then put on their
nets (ANTENNA_737/A, 3.91 ns). The Steiner estimate that sized them does not
see the detours round the macro rows, the same error as in rel3eco but on
fewer nets.

What failed or went unchecked
-----------------------------

The run ended SIGNOFF PARTIAL after 42 minutes, with slack, electrical and
clocks open. Port-register skew stays over its bar as in rel5 (0.508 ns at
lane 2's time_hold[16], against 0.5), since no clock buffer was added or
resized. Drc, lvs, ir, power, equivalence,
gatesim, crossings and the other groups were not run on lanes3eco, so the
result is not signed off. ``make layout`` does not use the ECO.

The next round should size the ECO's own buffers on their routed wires: a
second pass of the same scripts on lanes3eco's routed database, held to
sizing, would read fanout16398 and its kind from the extraction. Estimating
the new nets from global routes would avoid the error at the source, but the
routed source needs guides that reach every pin (RSZ-0074), which would take
a fresh global route of the routed block. Each antenna round costs about 15
minutes, since the router redoes pin access and its first pass over the whole
die; a repair of the changed nets' antennas on their global routes, before
detailed routing, was not tried. Why taking out the 3,554 ordered wires gave
so many markers (301,716 at 30% of the first pass, like rel3's 1.1 million)
was not looked into.

.. image:: rel5eco.png
   :alt: Routed layout of run rel5eco

The picture is the filled layout of rel5eco (``make eco`` on rel5, the
picture stage of flow/picture.tcl).

Sizing passes on rel7
---------------------

Run rel7 (runs/time-of-day-carry.rst) is the first routed database that
``make eco`` took on with the sizing-only passes. The first pass's view of
the extraction read setup at -0.390 ns and 2.65 ns in all, exactly what
sign-off read on the same database. Its repair_design added 214 buffers in
198 nets for 37 slew, 58 fanout and 105 capacitance misses, which took its
own view to -0.790 ns, and its timing repair to +0.049 ns with 84 hold
buffers; 797 nets were routed again. Read on its routed wires by the second
pass, the result was at -1.437 ns (22.9 ns in all), the rel5eco error again.
The second pass resized 12 cells, swapped pins on 23 and added 3 hold
buffers (97 nets rerouted), and sign-off read:

=============================== ================== ==================
Figure (sign-off, slow unless   rel7               rel7eco2
named)
=============================== ================== ==================
Setup, func and BIST            -0.390 ns, 19 ep   -0.151 ns, 12 ep
Setup TNS                       -2.65 ns           -0.85 ns
Worst hold (internal, outputs)  -0.018, -0.053 ns  +0.027 ns
Slew pins over                  99                 23
Capacitance pins over           106                23
Port-register skew              0.565 ns           0.574 ns
Antenna, routing, LVS           pass               pass
=============================== ================== ==================

Eleven of its twelve misses are the time-of-day adder (worst
``u_tod_counter.nanoseconds[2]`` to ``seconds[17]``), the twelfth lane 0's
FCS patch (-0.073 ns). The second pass's own view had ended at -0.012 ns,
since the resizer prices the nets of a resized cell on estimates. The
worst capacitance pin is a first-pass buffer the second pass did not
touch (fanout17146/X, 573 fF against 300), and the worst slew pins are
the diodes on its net.

A third pass, the same sizing on the second pass's result, read -0.151 ns
(0.85 ns in all) before its repair, equal to sign-off, and ended at
-0.073 ns on its own view (55 nets rerouted).
``make eco`` took 41 minutes for the first two passes (6 threads) and 20
for the third (8 threads). Sign-off of the third pass's database (variant
lanes3eco3, every group but the DRC deck, the record, coverage and
mutants, ``-j 10``):

=============================== ================== ==================
Figure (sign-off)               rel7eco2           rel7eco3
=============================== ================== ==================
Setup, func and BIST, slow      -0.151 ns, 12 ep   -0.067 ns, 7 ep
Setup TNS                       -0.85 ns           -0.21 ns
Worst hold, every corner        +0.027 ns          +0.027 ns
Slew and capacitance pins, slow 23 and 23          23 and 23
=============================== ================== ==================

The seven misses::

    -0.067 lane[0].u_lane_tx.u_patch.patch[16]/D <- lane[0].u_lane_tx.u_patch.partial[31]
    -0.052 u_tod_counter.seconds[17]/D <- u_tod_counter.nanoseconds[2]
    -0.048 u_tod_counter.nanoseconds[23]/D <- u_tod_counter.nanoseconds[2]
    -0.022 u_tod_counter.nanoseconds[18]/D <- u_tod_counter.nanoseconds[2]
    -0.014 u_tod_counter.seconds[19]/D <- u_tod_counter.nanoseconds[2]
    -0.006 u_tod_counter.nanoseconds[19]/D <- u_tod_counter.nanoseconds[2]
    -0.002 lane[1].u_lane_tx.u_patch.window_state[29]/D <- lane[1].u_lane_tx.field_mark[28]

Bench, gatesim, equivalence, the RTL comparison, crossings, routing,
antennas, LVS, the drop and constraints passed on it, and so did every
own check, ``make handoff`` and ``make handoff-check``. ``make signoff``,
the own checks and ``make handoff`` now read this database. The ECO does
not touch the clock tree, so port-register skew and the one clock pin over
its slew limit stay as rel7 left them.

What is left for the sizing passes is logic depth in the time-of-day adder
and the FCS patch, which the RTL has to shorten. The 23 pins over their
slew and capacitance limits sit on first-pass buffers that the sizing
passes leave alone (fanout17146/X, 573 fF); a repair_design limited to
resizing in the sizing passes was not tried. The second pass read its own
result 0.14 ns better than sign-off did, the third 0.006 ns worse. The
third resized no cell, swapped pins on 16 and stopped at -0.073 ns
(RSZ-0062, unable to repair all setup violations).

.. image:: rel7eco3.png
   :alt: Routed layout of run rel7eco3

The picture is the filled layout of rel7eco3 (the third pass of
``make eco`` on rel7, the picture stage of flow/picture.tcl).
