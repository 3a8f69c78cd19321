Clock tree balance on rel7 (runs rel7eco4, rel7eco5 and rel8)
==============================================================

Sign-off of rel7eco3 failed the clocks group twice. Lane 0's output
registers (``out_data``) reached the clock 0.576 ns after the mean of the
2,882 port registers at slow, and 256 registers of lanes 0 and 1 were over
the 0.5 ns limit. One clock pin, lane 0's
``u_queue.slot_count[3]``, read 264 ps of slew at typical against 150. The
ECO passes had left the tree as rel7's clock tree stage built it, and the
README before rel7 had given 0.507 ns on one register and 111 ps.

Cause: late stage gates
-----------------------

Arrivals of the port registers at slow on rel7eco3, grouped by the clock
gate above them, taken from sign-off's own register list against its mean
(the reference pin, 4.089 ns). The tree column is the same registers on
rel7's tree database with placement parasitics, in an OpenSTA session of
its own, against that session's mean:

==================================== =============== =================
Gate (port registers only)           rel7, tree      rel7eco3, routed
==================================== =============== =================
lane 0 ``g_data[11]`` (out_data)     +0.37 ns        +0.55 to +0.58 ns
lane 1 ``g_data[11]``                +0.27 ns        +0.47 to +0.49 ns
group 1 gate's own registers         +0.03 ns        -0.06 to +0.39 ns
lane 2 ``g_data[11]``                -0.42 ns        -0.55 to -0.53 ns
group 3 gate's own registers         -0.39 ns        -0.45 to -0.24 ns
==================================== =============== =================

The capture clock of lane 0's ``out_data[78]`` in sign-off's session shows
why. Between group gate 1 and the stage gate, the tree builder's latency
balancer put five delay buffers (``delaybuf_0`` to ``delaybuf_4``, each a
buf_16, 0.73 ns together)::

    11.741 ^ delaybuf_3_core_clk/A (sg13g2_buf_16)
    ...
    12.473 ^ delaybuf_0_core_clk/X (sg13g2_buf_16)
    12.480 ^ lane[0].u_lane_tx.g_data[11].u_gate.u_cell/CLK (sg13g2_slgcp_1)
    13.125 ^ lane[0].u_lane_tx.out_data[78]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

flow/clock_balance.tcl then compared each stage gate's flops with the
other flops of its group, and only added delay cells where they were early.
A gate that the balancer had tapped too late stayed late, and routing moved
whole stage gates by another 0.14 to 0.23 ns against their groups.

Cause: registers on trunk nets
------------------------------

``slot_count[3]`` was the one register on ``clknet_5_3_0`` of group 1's
register tree, a level-5 net whose other loads were five leaf buffers,
each with eight registers. Its driver sat 828 um away, between the two
rows of transmit banks, and the net crossed the bank row through its 40 um
gap. The leaf buffers had no room for it. 21 more registers hung on such
trunk nets: 11 of them 100 to 231 um from their driver with no leaf buffer
free, and 10 nearer to a leaf buffer with room than to their driver.

Fix
---

Commit b699d19 changes flow/clock_balance.tcl, which the tree stage runs
after the clock bands:

- A register on a net that also drives leaf buffers moves to the nearest
  of those leaves that has fewer than eight loads and is nearer to it than
  the trunk's driver. With no such leaf, a register more than the tree's
  100 um buffer distance from the driver gets a new leaf buffer of the
  leaves' cell beside it.
- A stage gate whose flops are more than 0.15 ns late against its group
  moves its clock pin up the tree past one tree buffer at a time, while
  that brings it nearer; buffers left without loads are removed once all
  gates are done. Early gates get delay cells as before. A gate moves one
  way only.
- The delay cells get their supplies before they are set dont touch. The
  old ``set_dont_touch`` had named no cell, since ``insert_buffer`` appends
  a number to the name, and once it did, ``global_connect`` skipped them.

``make eco`` runs the same script on the extraction of its third pass's
routed result, as a fourth and last pass (OAM_ECO_CLOCK). It repairs
nothing else, since the resizer then refuses the parasitics state
(EST-0104).

The ECO passes on rel7
----------------------

The fourth pass on rel7eco3 (8 threads)::

    Trunk registers moved to a leaf buffer: 10; new leaf buffers: 12
    Stage gate lane\[0\].u_lane_tx.g_data\[11\].u_gate.u_cell: flops at 5.042 ns
        against 4.586 ns in their group, 4.669 ns after 2 steps
    Stage gate lane\[1\].u_lane_tx.g_data\[11\].u_gate.u_cell: flops at 4.955 ns
        against 4.586 ns in their group, 4.586 ns after 2 steps
    Stage gate lane\[2\].u_lane_tx.g_data\[11\].u_gate.u_cell: flops at 3.879 ns
        against 4.078 ns in their group, 4.299 ns after 1 steps
    Stage gate balancing: 2 delay cells, 10 buffers passed, 5 buffers removed

Eight stage gates moved (lane 0's ``g_data`` 2, 9, 10 and 11, lane 1's 7
and 11, lane 2's 3 and 11). Its own view of the changed nets, on
estimates, read -0.191 ns, and 51 nets were routed again (0 markers after
three iterations). The pass took 14 minutes at 8 threads, 12 of them in
routing.

A fifth pass, sizing only as the second and third, was tried and dropped
(run rel7eco5). It read the fourth pass's result at -0.053 ns and hold
+0.029 ns, swapped pins on 16 cells, added 2 hold buffers and ended at
-0.017 ns on its own view (36 nets rerouted), but sign-off read -0.167 ns
at slow on the time-of-day adder (``nanoseconds[2]`` to
``nanoseconds[23]``), since the resizer priced the swapped cells' nets on
estimates. Its first sign-off also failed the grid check on the fourth
pass's two delay cells, which had no supply connections; that is the
third item of the fix.

Sign-off of rel7eco4 (every group but the DRC deck, the record, coverage
and mutants, ``-j 8``, 17 minutes) against rel7eco3's:

=================================== ===================== =====================
Figure (sign-off)                   rel7eco3              rel7eco4
=================================== ===================== =====================
Port-register skew, slow            0.576 ns, 256 over    0.443 ns, 0 over
Port-register skew, typical, fast   0.369, 0.254 ns       0.295, 0.230 ns
Clock-pin slew, typical             264 ps, 1 pin over    74 ps
Setup, func and BIST, slow          -0.067 ns, 7 ep       -0.053 ns, 7 ep
Setup TNS                           -0.21 ns              -0.15 ns
Worst hold, every corner            +0.027 ns             +0.030 ns
``mbist_en`` setup, hold            +0.407, +0.407 ns     +0.414, +0.404 ns
Slew and capacitance pins, slow     23 and 23             23 and 23
Functional drop                     1.14% at 167.2 mW     1.14% at 167.3 mW
Shift clock spread (own check)      0.680 ns              0.541 ns
Hold-buffer area (own check)        3.58%                 3.58%
=================================== ===================== =====================

Some margins that were met moved by a few ps: the worst output setup
(``qm_rx_stamp``) from +0.230 to +0.222 ns and the worst shift-mode hold
from +0.049 to +0.030 ns. The clocks group failed only on its pending row (``nothing fails under
the pending row oam:clocks: remove the row``), so the row is removed; 23
other checks passed, as on rel7eco3. The port registers by the gate above
them, against sign-off's reference (slow):

==================================== ================ ================
Gate (port registers only)           rel7eco3         rel7eco4
==================================== ================ ================
lane 0 ``g_data[11]``                +0.55 to +0.58   +0.40 to +0.42
lane 1 ``g_data[11]``                +0.47 to +0.49   +0.19 to +0.21
group 1 gate's own registers         -0.06 to +0.39   +0.09 to +0.40
lane 2 ``g_data[11]``                -0.55 to -0.53   -0.35 to -0.32
group 3 gate's own registers         -0.45 to -0.24   -0.44 to -0.23
==================================== ================ ================

Lane 0's output stage now sits 0.08 ns inside the limit, and the worst
port register is an early one of group 3. The balancing aims each stage
gate at its own group's mean, not at the mean of all port registers, and
group 1's own registers are late against the rest (up to +0.40 ns). The
last setup misses are the time-of-day adder (-0.053 ns), lane 0's FCS
patch (-0.002 ns) and lane 1's patch window (-0.00003 ns).

The tree stage on rel7's placement (run rel8)
----------------------------------------------

Run rel8 takes rel7's placed database (the layout of commit b6a7ab4 up to
placement) through the tree stage of commit b699d19 and on through the
layout flow (8 threads). The tree stage's own lines::

    Trunk registers moved to a leaf buffer: 10; new leaf buffers: 12
    Stage gate lane\[0\].u_lane_tx.g_data\[11\].u_gate.u_cell: flops at 5.430 ns
        against 5.080 ns in their group, 5.206 ns after 1 steps
    Stage gate lane\[1\].u_lane_tx.g_data\[11\].u_gate.u_cell: flops at 5.326 ns
        against 5.080 ns in their group, 5.116 ns after 1 steps
    Stage gate balancing: 6 delay cells, 4 buffers passed, 2 buffers removed

rel7's tree stage had left both output stage gates where they were (its
only lines were the six delay cells). The tree read -0.19 ns of setup, as
rel7's did, and the global-route stage's repair ended at -0.117 ns (rel7:
0.000 ns), with hold at +0.050 ns in both. The repair on a fresh global
route before detailed routing read -1.316 ns and ended at +0.052 ns, hold
+0.051 ns (rel7: -0.689 ns to -0.235 ns).

The port registers on the two tree databases, read in an OpenSTA session
of their own with placement parasitics, against that session's mean of
all port registers (the method of the first table):

==================================== ================ ================
Gate (port registers only)           rel7, tree       rel8, tree
==================================== ================ ================
lane 0 ``g_data[11]``                +0.36 to +0.38   +0.34 to +0.36
lane 1 ``g_data[11]``                +0.25 to +0.28   +0.16 to +0.19
group 1 gate's own registers         -0.23 to +0.33   -0.08 to +0.44
lane 2 ``g_data[11]``                -0.43 to -0.41   -0.43 to -0.40
group 3 gate's own registers         -0.45 to -0.25   -0.44 to -0.25
Largest distance from the mean       0.446 ns         0.441 ns
==================================== ================ ================

At the tree stage the balancing moves lane 1's output stage, but lane 0's
hardly, since it aims at group 1's mean, and group 1's own registers reach
later than on rel7 (up to +0.44 ns; not traced further). The port-register
spread of the tree is about what rel7's was, and it is the fourth ECO pass,
on the routed wires, that brings the routed block within the limit.
The layout from the tree on took 72 minutes (8 threads): detailed routing
ended with 0 markers after four antenna rounds (28, 5, 1 and 1 nets
found). Sign-off of its routed result without any ECO pass (variant
lanes3; slack, clocks, electrical, antenna and routing groups, ``-j 8``):

=================================== ===================== =====================
Figure (sign-off, slow unless       rel7, routed          rel8, routed
named)
=================================== ===================== =====================
Port-register skew                  0.565 ns, 256 over    0.514 ns, 188 over
Clock-pin slew, typical             255 ps, 1 pin over    66 ps
Setup, func and BIST                -0.390 ns, 19 ep      -0.237 ns, 7 ep
Worst hold, every corner            -0.018 ns             -0.020 ns
Output hold, fast                   -0.053 ns             -0.035 ns
Slew and capacitance pins           99 and 106            108 and 98
Antenna nets                        0                     1
=================================== ===================== =====================

On rel8's routed wires, lane 0's output stage is at +0.50 to +0.51 ns and
lane 2's at -0.51 to -0.49 ns against the reference, so the tree stage
alone takes the clock-pin slew well inside its limit but leaves the
port-register skew just over it, now on lane 2's early output registers.
The fourth ECO pass would balance it again on the extraction, as on rel7;
``make eco`` was not run on rel8, since rel7eco4 is the database that this
work signs off.

Commit 31a4093 returns the tree stage to the balancing of b6a7ab4, so
``make layout`` builds rel7's tree again, and only the ECO's clock pass
runs the balancing above, from ``flow/eco_clock_balance.tcl``
(runs/frozen-rebuild.rst).
