Whitstable-OAM integration guide
================================

Whitstable-OAM is one flat block in IHP SG13G2. Its outline is an L inside a
die of 2,939.52 by 1,837.08 um in release 1.0. The northeast corner of the
die, a notch of 1,028.64 by 733.32 um from x 1,910.88 and y 1,103.76 um, is
left for the uplink MAC, and the block draws nothing there on any layer. The core runs at
115 MHz with three stamping lanes and eleven SRAM macros, and every flop but
four is scanned. Coordinates below are in um in the block's own frame, with
the origin at the die's southwest corner.

Release 1.0 is larger than the outline frozen with the RTL (2,927.52 by
1,829.52 um, notch 1,024.80 by 733.32 um from x 1,902.72 and y 1,096.20 um),
since its flow sized the die from its own synthesis. Later layouts return to
the frozen outline.

Figures come from the documents and runs named beside them. Run rel1 is
the routed layout of release 1.0, recorded in the repository's README
(Release 1.0, Targets and results) and in the run record "Closure of the
lanes3 misses by class". Power and drop figures rest on the SRAM macros' typical-only power
models and are estimates. No other figure in this guide depends on them.

Clocks
------

=========== ========= ============================ ====================================
Clock       Source    Frequency                    Use
=========== ========= ============================ ====================================
core_clk    chip      115 MHz (8.695 ns)           every core flop in functional and
                                                   BIST modes
test_clk    tester    100 MHz (10 ns)              the phase counter in every mode, and
                                                   every core flop in test mode
shift_clk0  generated 25 MHz (40 ns), 4 of them,   one scan group each in test mode
to 3                  rising 10 ns apart
=========== ========= ============================ ====================================

``core_clk`` and ``test_clk`` are asynchronous and no data crosses between
them. ``scan_mode`` selects the root of the block's single clock tree: low
for ``core_clk``, high for ``test_clk``. Four group clock gates then split
the tree. In functional and BIST modes they are open. In test mode a
two-bit phase counter on ``test_clk`` opens group *g* for the ``test_clk``
pulse whose rising edge steps the counter from *g* to the next value, so the
gate outputs carry ``shift_clk0`` to ``shift_clk3``. The counter is brought
out on ``scan_phase`` so that your tester can align with it (Whitstable-OAM
specification, Clocks and modes).

Change ``scan_mode`` only while both clocks are stopped low, because the
root mux is a plain mux cell. In functional mode ``test_clk`` may run or stand
still, since only the phase counter uses it there.

Sign-off timed the clocks with 0.26 ns setup and 0.05 ns hold uncertainty
and 5% on-chip variation (specification, Budgets), with ``core_clk`` and
``test_clk`` driven by an ``sg13g2_buf_8``, every other input by an
``sg13g2_buf_2``, and every output loaded with 20 fF (sign-off limits).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on their own clock (specification, Resets).

============ ========================= ==============================================
Reset        Minimum length            Effect
============ ========================= ==============================================
core_rst_n   4 ``core_clk`` cycles     Clears every core register and drops every
             (34.8 ns)                 ready and valid. The phase counter is not
                                       touched.
test_rst_n   4 ``test_clk`` cycles     Clears the phase counter, which closes every
             (40 ns)                   group gate in test mode. The core is not
                                       touched.
============ ========================= ==============================================

The core reset is released to each unit on the third rising edge of
``core_clk`` after ``core_rst_n`` rises, or on the fourth when the release
falls close to an edge. The memory sweeps then clear the counters and
contexts. When the release is well clear of an edge, ``cfg_in_ready`` rises on
the 516th rising edge of ``core_clk`` after the release and the lane inputs'
readies on the 517th, so you can send the first request word on the 517th
edge and the first beat on the 518th. A packet or frame cut by the reset must
be sent again from its start. The macros have no reset, and the sweep
rewrites every word (specification, Resets).

In test mode the synchronizers and reset stages are bypassed and
``core_rst_n`` acts on every core flop directly. Change it there only while
``test_clk`` is stopped, as for ``scan_en`` (see Scan test).

Ports and budgets
-----------------

The full port list, with widths and meanings, is in the Whitstable-OAM
interface (Ports). Pins on the west and east edges and on the notch's west
face are on Metal3, and pins on the south edge and the notch's south face on
Metal2 (layout flow, pin placement).

A budget is the share of the clock period left to your logic outside the
block, on inputs and on outputs alike. An input must be valid at the pin no
later than the budget after the clock edge, and an output is valid at the pin
from the period less the budget after the edge. Both are counted from the
clock's mean arrival at the block's registers, so balance your clock tree to
those registers and not to the ``core_clk`` pin. Every minimum delay is 0:
inputs may change right after the edge, and outputs do not change before it.

=============================== ==================== ============ ========== ============
Interface                       Ports                Edge         Clock      Budget
=============================== ==================== ============ ========== ============
Queue manager, egress and       ``qm_*``             west         core_clk   3.9 ns
ingress
Client MAC, lanes 2 and up      ``cl_*``             east, below  core_clk   3.5 ns
                                                     the notch
Uplink MAC, lane 0              ``up_*`` of lane 0   notch, west  core_clk   3.1 ns
                                                     face
Uplink MAC, lane 1              ``up_*`` of lane 1   notch, south core_clk   3.1 ns
                                                     face
Configuration, BIST and test    ``cfg_*``,           south        core_clk   4.35 ns
controls in functional and      ``mbist_*``,
BIST modes                      ``scan_mode``,
                                ``scan_en``,
                                ``scan_in``,
                                ``scan_out``
Shift phase, every mode         ``scan_phase``       south        test_clk   4.35 ns
Every data port in the scan     all but              as above     shift      16 ns of the
modes                           ``scan_phase``                    clocks     40 ns shift
                                                                             period
=============================== ==================== ============ ========== ============

The figures are those of the specification (Budgets) and the sign-off
limits. In the scan modes each port is timed against the shift clocks of the
flops that it reaches, which the layout decides. Each ``scan_in`` and
``scan_out`` reaches one group only (see Scan test). ``scan_phase`` changes
every 10 ns, so in the scan modes too it is timed at the south edge's
4.35 ns against ``test_clk``, and not at 16 ns of a shift period (scan-mode
constraints).

``core_rst_n`` reaches the synchronizers within one ``core_clk`` period
(8.695 ns) in functional and BIST modes and every flop within one shift
period (40 ns) in the scan modes. ``test_rst_n`` reaches the phase counter's
synchronizer within 10 ns. Neither has a hold check.

Run rel1 has not closed timing. Functional setup misses by up to 3.16 ns
at the slow corner inside the block, and ``qm_tx_ready[1]`` misses its
output budget by 0.26 ns. In the scan modes five time-of-day paths miss
setup by up to 0.31 ns (README, Targets and results and Status).

Output streams
--------------

Every lane is a fixed-latency pipeline that never holds a beat, and the ready
of a lane input is the ready of its output registered once. The output
streams therefore have a ready latency of *L* + 1 cycles: when you drop the
ready of ``up_tx``, ``cl_tx`` or ``qm_rx``, the block goes on delivering
beats for up to *L* + 1 cycles, and you must take every beat whose ``valid``
is high whatever your ready (Whitstable-OAM interface, Ready latency).

====================================== ========================= ==============
Output stream                          Data latency *L*          Ready latency
====================================== ========================= ==============
``up_tx``, ``cl_tx`` (egress)          ``LANES + 9``, 12 cycles  13 cycles
``qm_rx`` (ingress)                    2 cycles                  3 cycles
====================================== ========================= ==============

Starts of packet on one lane input must be at least four cycles apart, and
the block holds the input's ready low to keep them so (interface,
Start-of-packet spacing).

Configuration access
--------------------

The block is configured and read over the ``cfg_in`` and ``cfg_out`` word
streams, with plain valid/ready handshakes. The packet format, register map,
status codes and response timing are given in the Whitstable-OAM interface
(Configuration port), and how configuration accesses meet lane traffic in
the same document (Where requests meet). Requests are served one at a time
and wait, with ``cfg_in_ready`` low, until the memory initialization after
reset has finished.

Scan test
---------

The chains and the test procedure are given in the scan definitions file
(``scan_definitions.txt``), which is handed over with the final netlist. It
is written from that netlist by ``scripts/scan_definitions.py``, which traces
every chain from ``scan_in`` to ``scan_out`` and every flop's clock back to
its group gate, decodes which ``scan_phase`` value opens each gate, and
fails if a clock cannot be traced, a chain is longer than 700 flops or a
group of chains mixes shift clocks. The project's shift simulation reads the
same file. Use the file and not the RTL's grouping, because the layout flow
forms the groups by region.

The file defines:

- the four shift phases, with the gate and shift clock of each,
- the 16 chains, four on each shift clock (chains 4\ *g* to 4\ *g* + 3 on
  ``shift_clk``\ *g*), with ports, length and flop order from ``scan_in``,
- the four flops outside the chains, which run on ``test_clk`` (the phase
  counter and its reset synchronizer),
- the timing of the procedure and its steps.

In short, you enter test mode with the clocks stopped, clear the phase
counter with ``test_rst_n``, and change ``scan_mode``, ``scan_en`` and
``core_rst_n`` only while ``test_clk`` is stopped low, at least 40 ns after
its last edge and 40 ns before its next. One shift of every chain takes four
``test_clk`` cycles, one for each group, starting with group 0. Change
``scan_in`` of a group only in the first 16 ns after its shift clock's
edge, and read its ``scan_out`` from 24 ns after that edge until the next. A
capture is four ``test_clk`` cycles with ``scan_en`` low, in which each
shift clock pulses once, ``shift_clk0`` first. In run rel1 (release 1.0)
every chain holds 686 flops, 10,976 in all. Later layouts add the
time-of-day read register, and in run rel3 every chain holds 688 flops,
11,008 in all (README, Targets and results). Take the lengths from the
chain definitions handed over with the release.

The handed-over netlist is written from the final database and also holds
the 1,215 antenna diodes (``sg13g2_antennanp``) that routing added. The
definitions file is generated from the flow's final netlist, which has the
same flops, chains and clocks without the diodes.

Memory BIST
-----------

Memory BIST runs when ``mbist_en`` rises with ``scan_mode`` low, or when the
units leave reset with it high. It tests
every macro in parallel with a March C- and raises ``mbist_done``, with
``mbist_fail`` high if any macro miscompared. Keep ``mbist_en`` high until you
have read ``mbist_done``. While it is high the lane inputs stop accepting
beats, and the memory contents are lost, so assert ``core_rst_n`` before
functional use (interface, Test). The failing macros can be read over the
configuration port (interface, Register map, target 5). The full procedure
and its timing are in the memory BIST document.

Power taps
----------

The block's grid has Metal5 straps running east and west, 5 um wide every
52.92 um a net, and TopMetal1 straps running north and south, 5 um wide every
50 um a net (specification, Power grid). Feed each rail at exactly five
points, where the chip's TopMetal2 strap of that rail crosses the long arm of
the L and lands on the block's TopMetal1 straps. Sign-off feeds the grid at
these points only, so they stand for your connections.

==== ========= ================================================== ============
Rail Layer     x (um)                                             y (um)
==== ========= ================================================== ============
VDD  TopMetal1 297.1, 897.1, 1,447.1, 2,047.1, 2,647.1            557.55
VSS  TopMetal1 322.1, 872.1, 1,472.1, 2,072.1, 2,622.1            557.55
==== ========= ================================================== ============

The coordinates are those of the layout flow's power-grid step in run rel1.
The sign-off configuration names the points of the frozen outline (y 553.77
um, the fourth VSS point at x 2,022.1 um), which lie on the same TopMetal1
straps. Each point is the centre of the
TopMetal1 strap of that net nearest the middle of one fifth of the core's
width, halfway up the long arm, so the VSS points lie 25 um east or west of
the VDD ones.

IR drop
-------

The block takes 2% of the supply a rail as its static drop at 1.25 times the
heavier of its functional and scan-shift peaks, which is at most 1.6% (19 mV
at 1.2 V) at the functional workload's power (specification, Budgets). The
drop is measured from the five taps of each rail. At the chip level the
drops add, so your grid must bring the supply to the taps within what is
left of the chip's limit after the block's 2%.

================================= ============================ ==========================
Case                              Measured, run rel1           Source
================================= ============================ ==========================
Functional workload, 165 mW       1.15% (13.8 mV) on VDD,      sign-off, drop check
                                  1.10% (13.2 mV) on VSS       (estimate)
Scan shift at 1.25 times its      10.2 mV on VDD, 9.6 mV on    ``make check-ir-shift``
peak, 95.4 mW                     VSS, against 24 mV           (estimate)
================================= ============================ ==========================

Both rows come from the README (Targets and results) and rest on the SRAMs'
typical-only power, so they are estimates. The shift row is half of the
figure that the check read on rel1, since the check counted every cell's
current twice until that was found on run rel3 (12.3 mV on VDD counted
once). It was not run again on rel1.

Layers above the block
----------------------

The block routes its signals on Metal1 to Metal5 and builds its grid on
Metal5 and TopMetal1. TopMetal2 belongs to the chip, and the block holds no
TopMetal2 shape (``make check-tm2`` on run rel1: 0 shapes). Keep your own
wiring over the L on TopMetal2. The grid is fed at exactly five points a
rail, so place TopVia2 over the L only at the power taps.

Your TopMetal2 over the block must keep the kit's wide-line spacing TM2.bR:
5 um between two TopMetal2 lines where one of them is wider than 5 um and
they run side by side for more than 50 um.
