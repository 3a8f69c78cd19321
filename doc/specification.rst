Whitstable-OAM specification
============================

Whitstable-OAM is the frame loss and delay stamping engine of the access
switch. It sits between the queue manager and the MACs of the two 10GbE
uplinks and eight GbE ports, which it serves with ``LANES`` stamping lanes.
Every frame that passes is counted per MEP and priority. Y.1731 loss and delay
measurement frames (LMM, LMR, DMM, DMR) leaving the switch get the transmit
count or the time of day written into them with their FCS patched, and those
arriving are reported to the queue manager with the receive count and time
of day on a sideband. It is one flat block in IHP SG13G2, timed at 115 MHz at
the slow corner (1.08 V, 125 C).

The ports, registers, formats and the outcome of every access that can meet
another are given in the interface document (Whitstable-OAM interface). This
document describes how the block is built: the pipelines, memories, clocks,
floorplan and power grid, and the budgets behind them.

Block diagram
-------------

Each lane has an egress pipeline (``lane_tx``) from the queue manager to its
MAC and an ingress pipeline (``lane_rx``) from its MAC to the queue manager.
Both parse each frame as it passes (``frame_parser``), read the MEP context
from the lane's own context store (``context_store``), and send one counter
update a frame through their direction's crossbar (``counter_crossbar``) to
one of four counter banks (``counter_bank``). The time-of-day counter
(``tod_counter``) feeds every lane a registered copy. The configuration port
(``config_port``) reaches the contexts, counters, time of day and memory
BIST status. ``clock_control`` builds the clock tree's root and its four group
gates, and ``mbist_sequencer`` drives a collar (``mbist_collar``) at every
macro.

========================= ======= ==========================================
Unit                      Copies  Contents
========================= ======= ==========================================
lane_tx                   LANES   Egress pipeline, field insertion, FCS patch
lane_rx                   LANES   Ingress pipeline, stamp queue
frame_parser              2 LANES Tag, EtherType, MEL and opcode parse
context_store             LANES   256 x 32 context copy, one macro
counter_crossbar          2       Request routing and result return
counter_bank              8       Arbiter, update pipeline, one macro
tod_counter               1       Time of day and lane copies
config_port               1       Packet decode and register access
clock_control             1       Root mux, group gates, phase counter
mbist_sequencer           1       March C- sequence
mbist_collar              8 +     One a macro
                          LANES
========================= ======= ==========================================

Lane count
----------

The plan allowed three to five lanes. Five lanes would let five requests reach
one bank within four cycles, so a request's wait would have no bound. The
first synthesis counted instances and flops at three and four lanes, and
``LANES`` is the value nearest 30,000 instances whose flops fit the scan cap
of 11,200.

======= ============ ============================ ==========================
LANES   Flops        Cells after synthesis        Verdict
======= ============ ============================ ==========================
3       10,729       49,478                       fits the cap
4       14,124       105,915                      2,924 flops over the cap
======= ============ ============================ ==========================

Both counts come from the layout flow's synthesis with the area script of
ABC. Only three lanes fit, so ``LANES`` is 3 and the block has eleven macros.
Built with the speed script and its buffers removed, as the flow now does, the
three-lane design has 46,621 cells and 10,673 flops, and places at about
48,500 instances (run trial2). That is well over the planned 30,000 and inside
the ceiling of 60,000, because the per-lane FCS advance and the 128-bit delay
lines are larger than the plan estimated. The record is
runs/synthesis-lanes.rst.

Egress lane
-----------

The egress lane is a fixed pipeline of ``L = LANES + 9`` stages that never
holds a beat. A beat accepted at the input in cycle *t* is in stage *k* during
cycle *t + 1 + k* and on the output in cycle *t + L*. The input ready is the
output ready registered once, so a stalled MAC sees at most ``L + 1`` further
beats. After a frame shorter than four beats the lane holds ready low until
four cycles have passed since that frame's start, which keeps counter
requests of one lane at least four cycles apart.

Every position that the lane acts on follows from ``qm_tx_len`` at start of
packet: the FCS bytes, whether they straddle the last two beats, and whether
the frame reaches 64 bytes. The field's position follows from the tags and
opcode, which lie in beats 0 and 1. No stage waits for a later beat of the
same frame, because the queue manager can leave gaps of any length inside a
frame.

.. include:: schedule_tx.rst

The FCS patch uses the linearity of the CRC. The difference between the old
and new field bytes is collected as a field-aligned word over the field's
beats. A fixed matrix maps it to the CRC state difference at the field's end,
and that difference is advanced over the zero bytes that follow up to the
FCS. The advance factor depends only on the frame length and the field's end,
so it is formed in the stages before insertion, while the count is still on
its way. The patch for a beat includes that beat's own field bytes, since a
64-byte frame with two tags can carry the end of its field and its FCS in
beat 3.

Ingress lane
------------

The ingress lane passes each beat unchanged with a latency of two cycles. Its
parse runs beside the data. Only the end of packet settles the length, and
the opcode too when beats arrive with gaps, so the stamp of a measurement
frame is timed from its end of packet. It leaves ``LANES + 2`` cycles after
the end-of-packet beat, later than the latest count can return for a frame of
four beats.

.. include:: schedule_rx.rst

Counter banks
-------------

Each direction has four banks of 512 words. The bank is selected by MEP[1:0]
and the word by {MEP[7:2], priority}, so neighbouring MEPs fall into different
banks whatever their priority. Every frame sends one request, from the lane's
stage-0 register, to a pending slot of its bank, one slot for each lane. A
round-robin arbiter grants one request a cycle. Because a lane sends at most
one request in four cycles, a request waits at most ``LANES - 1`` cycles, and
a slot is always empty when its lane sends again.

.. include:: schedule_bank.rst

The result register holds the update granted one cycle earlier, and the two
history registers those granted two and three cycles earlier. The update
three behind is written on the same edge on which the current update's read
address is taken, which the macro leaves undefined, so it must be forwarded
too. Forwarding takes the newest match. The loop from the result register
through the compare, select and increment back to itself is the one that must
close in a single cycle.

A configuration access of a counter uses the same pipeline in a cycle in
which no lane slot is full. Its result leaves the bank from H1 and is
registered again in the crossbar, so it reaches the configuration port two
cycles after R. Under a sustained full load on one bank it waits, and the
configuration port waits with it. At line rate a bank is less than
40% loaded.

After reset each bank writes zero to its 512 words and each context store its
reset value to its 256 words, one word a cycle. Lanes and the configuration
port are not ready until every sweep has ended.

.. include:: model_findings.rst

Context stores
--------------

Each lane keeps its own copy of the 256 context words. Egress reads have the
highest priority and a fixed latency. Ingress reads come next and slip by at
most one cycle. Configuration accesses take the remaining cycles, and with at
most two lane reads in four cycles a write finds a free cycle within three. A
configuration write goes to every lane's copy, and the configuration port
answers when the last copy is written.

Time of day
-----------

The time of day is held as 32-bit seconds, 32-bit nanoseconds and a 24-bit
fraction. Every cycle it adds the increment, and nanoseconds wrap at
10\ :sup:`9` into seconds. The default increment is 8 ns plus 0xB21643 x
2\ :sup:`-24` ns. The exact period of 200/23 ns is 8.6956522 ns, and
0xB21643 x 2\ :sup:`-24` is the nearest 24-bit fraction to its 0.6956522,
which leaves a rate error of 1.5 ppb. An increment of 8.695652 ns, rounded
in decimal first, would drift by 20 ppb. Each lane
reads a registered copy, so a frame is stamped with the counter's value of
the cycle before its first beat was accepted.

.. include:: schedule_tod.rst

Memories
--------

======================================= ===== ================ ===========
Macro                                   Count Use              Access, slow
======================================= ===== ================ ===========
RM_IHPSG13_2P_512x32_c2_bm_bist         8     Counter banks    6.6 ns
RM_IHPSG13_1P_256x32_c2_bm_bist         LANES Context stores   5.1 ns
======================================= ===== ================ ===========

Every macro sits behind a wrapper (``sram_2p_512x32``, ``sram_1p_256x32``)
that ties A_DLY and B_DLY high and holds the macro enables low in test mode.
Read data is registered next to the macro. Of the 8.695 ns period, the access
time with 5% derate, the setup and the uncertainty leave about 1.3 ns for the
wire from the macro's pins to that register.

The two-port banks read through port A and write through port B. A read on
the edge that writes the same address returns an undefined value, which the
forwarding covers.

Clocks and modes
----------------

``core_clk`` and ``test_clk`` are asynchronous. The root mux
(``clock_mux``), selected by ``scan_mode``, feeds one tree, and four group
clock gates (``clock_gate`` on sg13g2_slgcp_1) split the flops into four scan
groups. In functional and BIST modes the gates are open and every flop runs on
``core_clk``. In test mode a two-bit phase counter on ``test_clk`` opens group
*g* in cycle *g* of every four, so the gate outputs carry ``shift_clk0`` to
``shift_clk3``, 25 MHz pulses 10 ns apart. The phase counter is the only logic
clocked by ``test_clk`` directly, is not scanned, and is brought out on
``scan_phase`` so that the tester can align with it.

======== ======================================== ==========================
Mode     Case analysis                            Clocks
======== ======================================== ==========================
func     scan_mode 0, scan_en 0                   core_clk, test_clk
shift    scan_mode 1, scan_en 1                   test_clk, shift_clk0 to 3
capture  scan_mode 1, scan_en 0                   test_clk, shift_clk0 to 3
bist     scan_mode 0, scan_en 0                   core_clk, test_clk
======== ======================================== ==========================

No mode holds ``mbist_en``. It has no synchronizer and the memory BIST
procedure counts cycles from both of its edges, so the functional and BIST
modes time it as data on the south edge's 4.35 ns budget, and the BIST mode's
constraints are the functional mode's. The scan modes hold ``scan_en``, which
the test procedure changes only while ``test_clk`` is stopped.

A flop's scan group is the one that the layout gives it, and the RTL's
assignment is only the starting point. The RTL puts lane *g* on group *g* for
the first three lanes, and the banks, crossbars, context stores, time of day,
configuration port and BIST on group 3. The layout flow then forms the groups
by region. After global
placement it splits the scan flops into four regions of equal flop count (the
west and east halves, each cut into a south and a north part), keeping a lane
stage gate together with its flops, and moves every flop or stage gate onto
the group clock of its region. Each shift clock's tree then stays compact, and
the groups differ by one flop at most. Sixteen chains of at most 700 flops,
four on each group, cap the design at 11,200 flops. Stage clock gates inside
the lanes save power in functional mode and are forced open by ``scan_en``.

The regrouping changes nothing in functional and BIST modes, where every group
gate is open. In capture mode a pipeline can now span several shift phases, so
the capture behaviour follows the chain and phase definitions, generated
from the final netlist, and not the RTL's grouping.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer. A core reset alone clears every core register at once, drops
every ready and valid, and after release starts the memory sweeps. It does not
touch the phase counter. A test reset alone clears the phase counter, which
stops the shift clocks in test mode, and touches nothing in the core.

The core reset is distributed in two levels. Each of the four clock groups
has its own two-stage synchronizer (``group[g].u_core_reset_sync``). Every
large unit then takes its group's reset through a reset stage of its own, a
single flop on the unit's clock that the placer puts beside the unit, so no
flop drives reset pins across the whole die. A stage is cleared
asynchronously by the group reset and released on the next edge of its
clock. Like the synchronizers, it is bypassed in test mode, so that the
tester controls the reset of every flop directly.

=================== ============================ =============== ======
Unit                Stage                        Clock           Copies
=================== ============================ =============== ======
lane_tx             ``lane[l].u_tx_reset``       lane *l* group  LANES
lane_rx             ``lane[l].u_rx_reset``       lane *l* group  LANES
context_store       ``lane[l].u_context_reset``  group 3         LANES
counter_bank        ``bank[b].u_reset``          group 3         8
counter_crossbar    ``u_reset``                  group 3         2
tod_counter         ``u_tod_reset``              group 3         1
config_port         ``u_config_reset``           group 3         1
mbist_sequencer     ``u_bist_reset``             group 3         1
=================== ============================ =============== ======

The bank and crossbar stages sit inside each crossbar. A crossbar's own stage
serves only its request and answer registers.

The minimum length of each reset is four cycles of its own clock, 34.8 ns
for ``core_rst_n``. It follows from what the reset has to clear:

- Registers. Assertion clears the synchronizers, then the stages, then
  every core register through their clear pins, without a clock edge. The
  constraints bound ``core_rst_n`` to the synchronizers to one period
  (8.695 ns), and each further level adds a flop's clear-to-output delay
  and a local reset tree, so the last flop is cleared well within four
  cycles.
- Clocks. The four group clocks are ``core_clk`` through open gates in
  functional and BIST modes, and the reset needs none of them to assert.
  The lane stage clock gates are latches without reset. They take their
  cleared enables in the first low phase of ``core_clk``, which comes
  within the reset or at the latest during the three release edges, before
  any unit leaves reset.
- Pipelines. The lane, bank, crossbar and configuration pipelines are all
  registers and are cleared at once. The reset path itself is a pipeline of
  three flops, but each of them is cleared asynchronously, so it does not
  lengthen the minimum. After release every unit stays in reset for at least
  three more edges, whatever the length of ``core_rst_n``.
- Handshakes. Every ready, valid and acknowledge (``cfg_in_ready``,
  ``cfg_out_valid``, the lanes' readies and valids, the crossbars'
  ``cfg_ack``) is a register or decoded from registers, so it drops at
  assertion. A packet or frame cut by the reset must be sent again from its
  start after the inputs are ready.
- Memories. The macros have no reset. A write cut by the assertion can
  corrupt a word, and the sweep after release rewrites every word.

In functional mode a unit leaves reset on the third rising edge of its
clock after ``core_rst_n`` is released (two synchronizer edges and the
stage's edge), or on the fourth when the release falls close to an edge.
The memory sweeps take the next 512 edges, the configuration port registers
their end once and each lane input registers the enable once more. When the
release is well clear of an edge, ``cfg_in_ready`` rises on the 516th rising
edge of ``core_clk`` after the release and the lane inputs' readies on the
517th, so the first request word can be accepted on the 517th edge and the
first beat on the 518th.

In test mode the synchronizers and stages are bypassed, and ``core_rst_n``
acts on every core flop directly. The test procedure changes it only while
``test_clk`` is stopped, as the interface document requires.

Memory BIST
-----------

``mbist_sequencer`` runs a March C- over every macro in parallel through the
macros' BIST ports on ``core_clk`` while ``mbist_en`` is high. The two-port
macros are read through port A and written through port B, and no address is
read on the edge on which it is written. Each ``mbist_collar`` compares the
read data with the expected pattern and keeps a sticky failure bit, which the
configuration port can read. ``mbist_done`` rises when the sequence ends, and
``mbist_fail`` is the OR of the failure bits.

.. include:: schedule_bist.rst

Floorplan
---------

.. include:: floorplan.rst

Power grid
----------

.. include:: power_grid.rst

Budgets
-------

================================ ==========================================
Budget                           Figure
================================ ==========================================
Period                           8.695 ns, setup uncertainty 0.26 ns, hold
                                 uncertainty 0.05 ns, 5% OCV
Port delays, input and output    west 3.9 ns, east 3.5 ns, notch 3.1 ns,
                                 south 4.35 ns, scan ports 16 ns of the
                                 40 ns shift period, minimum delays 0
Flops                            11,200 at most (16 chains of 700)
Static IR drop                   2% per rail at 1.25 times the heavier peak,
                                 so at most 1.6% at the functional
                                 workload's power
Hold buffers                     under 8% of cell area
Egress latency                   the same for every frame, 14 cycles or
                                 fewer, 11 or fewer without contention
================================ ==========================================

With ``L = LANES + 9`` the egress latency is 12 cycles at three lanes, of
which ``LANES - 1`` cycles are the reserve for bank contention.

RTL freeze
----------

The RTL and the outline were frozen at commit 0149c52. The layout run on
that RTL (run lanes3 in the run records) gives these figures:

================================ ==========================================
Quantity                         At freeze
================================ ==========================================
Utilization over the L           51.9% at the floorplan stage (cells 0.993
                                 and macros 1.354 mm2 over 4.522 mm2)
Die                              2,927.52 by 1,829.52 um
Notch                            1,024.80 by 733.32 um, from x 1,902.72 and
                                 y 1,096.20 um
Flops                            10,669 in scan chains, 4 more on
                                 ``test_clk``
================================ ==========================================

A later change to the RTL needs a reason from a report, a review or a failing
test, named in its commit. The current RTL is that of commit 7ac442d.

Verification
------------

The Python reference model (``model/oam_model.py``) follows this
specification and the interface document. The self-checking testbench
(``tb/tb_oam.sv``) was written from the same two documents without the RTL.
Its runs are listed in the verification plan below. The bank pipeline and its
crossbar were model-checked in Murphi before the bank's RTL was written.

.. include:: verification_plan.rst
