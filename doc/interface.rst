Whitstable-OAM interface
========================

Whitstable-OAM sits between the queue manager and the Ethernet MACs of the
access switch. Every frame that passes through it is counted, and Y.1731 loss
and delay measurement frames are stamped on their way out and reported on
their way in. This document gives what you see at the ports and registers.
The pipeline behind them is described in the specification.

The parameter ``LANES`` sets the number of stamping lanes. Lanes 0 and 1 serve
the two 10GbE uplinks, lanes 2 and up the GbE client ports. The design is built
with ``LANES = 3``. Lane buses are packed vectors with lane *l* in bits
``[W*l +: W]`` of a bus of width ``W*LANES``. On the ``up_`` buses lane 0 is
bit slice 0 and lane 1 slice 1. On the ``cl_`` buses lane 2 is slice 0.

All ports except ``test_clk``, ``test_rst_n`` and the scan ports belong to the
``core_clk`` domain.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============== === ==========================================================
Port           Dir Description
============== === ==========================================================
core_clk       in  Core clock, 115 MHz
core_rst_n     in  Core reset, active low, asynchronous assertion
test_clk       in  Test clock, 100 MHz, asynchronous to ``core_clk``
test_rst_n     in  Test reset, active low, asynchronous assertion
============== === ==========================================================

Egress from the queue manager (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ======== =================================================
Port           Dir Width    Description
============== === ======== =================================================
qm_tx_valid    in  1        Beat valid
qm_tx_ready    out 1        Lane accepts a beat (see ready latency)
qm_tx_data     in  128      Beat data, byte 0 of the beat in bits 127:120
qm_tx_sop      in  1        First beat of a frame
qm_tx_eop      in  1        Last beat of a frame
qm_tx_empty    in  4        Unused bytes at the end of the last beat
qm_tx_len      in  14       Frame length in bytes, FCS included, with sop
qm_tx_mep      in  8        MEP index, with sop
qm_tx_prio     in  3        Priority, with sop
============== === ======== =================================================

Widths are per lane.

Ingress to the queue manager (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ==================================================
Port               Dir Width Description
================== === ===== ==================================================
qm_rx_valid        out 1     Beat valid
qm_rx_ready        in  1     Queue manager accepts (see ready latency)
qm_rx_data         out 128   Beat data
qm_rx_sop          out 1     First beat of a frame
qm_rx_eop          out 1     Last beat of a frame
qm_rx_empty        out 4     Unused bytes at the end of the last beat
qm_rx_stamp_valid  out 1     Stamp of a received measurement frame, one cycle
qm_rx_stamp        out 96    Receive count (95:64), seconds (63:32),
                             nanoseconds (31:0)
================== === ===== ==================================================

MAC interfaces (notch and east edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The uplink MAC ports ``up_tx_*`` and ``up_rx_*`` serve lanes 0 and 1, the
client MAC ports ``cl_tx_*`` and ``cl_rx_*`` lanes 2 and up. Each has the
signals below for every lane it serves.

=============== === ===== ===================================================
Port            Dir Width Description
=============== === ===== ===================================================
\*_tx_valid     out 1     Beat valid
\*_tx_ready     in  1     MAC accepts (see ready latency)
\*_tx_data      out 128   Beat data
\*_tx_sop       out 1     First beat of a frame
\*_tx_eop       out 1     Last beat of a frame
\*_tx_empty     out 4     Unused bytes at the end of the last beat
\*_rx_valid     in  1     Beat valid
\*_rx_ready     out 1     Lane accepts (see ready latency)
\*_rx_data      in  128   Beat data
\*_rx_sop       in  1     First beat of a frame
\*_rx_eop       in  1     Last beat of a frame
\*_rx_empty     in  4     Unused bytes at the end of the last beat
\*_rx_mep       in  8     MEP index, with sop
\*_rx_prio      in  3     Priority, with sop
=============== === ===== ===================================================

Configuration (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ====================================================
Port           Dir Width Description
============== === ===== ====================================================
cfg_in_valid   in  1     Request word valid
cfg_in_ready   out 1     Request word accepted
cfg_in_data    in  32    Request word
cfg_in_last    in  1     Last word of a request packet
cfg_out_valid  out 1     Response word valid
cfg_out_ready  in  1     Response word accepted
cfg_out_data   out 32    Response word
cfg_out_last   out 1     Last word of a response packet
============== === ===== ====================================================

The configuration streams use plain valid/ready handshakes. A word moves in
every cycle in which valid and ready are both high.

Test (south edge)
~~~~~~~~~~~~~~~~~

============== === ===== ====================================================
Port           Dir Width Description
============== === ===== ====================================================
scan_mode      in  1     Test mode: the clock tree runs on ``test_clk``
scan_en        in  1     Scan shift enable
scan_in        in  16    Chain inputs
scan_out       out 16    Chain outputs
scan_phase     out 2     Shift phase counter, registered on ``test_clk``
mbist_en       in  1     Run memory BIST
mbist_done     out 1     Memory BIST finished
mbist_fail     out 1     Memory BIST found a miscompare
============== === ===== ====================================================

Frame streams
-------------

A frame is a sequence of beats from the beat with ``sop`` to the beat with
``eop``, both on one beat for a frame of 16 bytes or less. Every beat but the
last carries 16 bytes. The last beat carries ``16 - empty`` bytes in its high
byte positions. Frames include their FCS. ``len``, ``mep`` and ``prio`` are
read with ``sop`` only. ``qm_tx_len`` must equal the number of bytes that the
frame really carries. A frame whose end disagrees with it is passed on, but
its FCS is not patched (see below).

The sending side may leave gaps of any length between beats, inside a frame
or between frames.

Ready latency
~~~~~~~~~~~~~

Every lane is a fixed-latency pipeline that never holds a beat. The input
ready of a lane is the ready of its output side, registered once. When an
output's ready falls, the lane goes on delivering beats for up to ``L + 1``
cycles, where ``L`` is the data latency of that direction. The receiving side
must accept every such beat. The output streams (``up_tx``, ``cl_tx`` and
``qm_rx``) therefore have a ready latency of ``L + 1`` cycles, and their
``valid`` must be taken as a transfer whether or not ready is high.

========================== ============== ============== ===================
Direction                  Data latency L LANES = 3      LANES = 4
========================== ============== ============== ===================
Egress (``qm_tx`` to MAC)  ``LANES + 9``  12             13
Ingress (MAC to ``qm_rx``) 2              2              2
========================== ============== ============== ===================

A beat accepted on the input in cycle *t* (valid and ready high) appears on
the output in cycle *t + L*, with the same ``sop``, ``eop`` and ``empty``,
whatever the traffic on other lanes. No other beats appear.

Start-of-packet spacing
~~~~~~~~~~~~~~~~~~~~~~~

Starts of packet on one lane input are at least four cycles apart. After a
frame whose ``sop`` was accepted in cycle *t* has ended, the lane holds its
input ready low until cycle *t + 4*. Frames of four beats or more are never
slowed by this rule. The same rule applies on the egress and ingress inputs.

Ready after reset
~~~~~~~~~~~~~~~~~

``qm_tx_ready``, ``up_rx_ready``, ``cl_rx_ready`` and ``cfg_in_ready`` are low
while ``core_rst_n`` is asserted and until the memory initialisation after
reset has finished. ``cfg_in_ready`` rises on the 516th rising edge of
``core_clk`` after ``core_rst_n`` is released and the lane inputs' readies on
the 517th, or one edge later when the release falls close to an edge. Output
``valid`` signals are low during that time.

Counting and stamping
---------------------

Every frame accepted on an egress input increments a 32-bit transmit counter,
and every frame accepted on an ingress input a 32-bit receive counter. The
counter is selected by the frame's MEP index and priority, so there are
2,048 counters a direction. Counters wrap at 2\ :sup:`32`. A counter value
reported or stamped is the count including this frame.

MEP context
~~~~~~~~~~~

Each MEP has a context word, written over the configuration port.

====== ============ =========================================================
Bits   Field        Meaning
====== ============ =========================================================
0      valid        The MEP exists. Frames of an invalid MEP are counted but
                    never stamped.
3:1    mel          MEG level of the MEP
4      lm_enable    Stamp loss measurement frames (LMM, LMR)
5      dm_enable    Stamp delay measurement frames (DMM, DMR)
31:6   \-           Stored and read back, otherwise unused
====== ============ =========================================================

The context word of every MEP is 0 after reset.

Measurement frames
~~~~~~~~~~~~~~~~~~

A frame is a measurement frame when all of these hold:

- its length is 64 bytes or more (on egress ``qm_tx_len``, on ingress the
  length seen at ``eop``),
- its EtherType, after zero, one or two VLAN tags (TPID 0x8100 or 0x88A8), is
  0x8902,
- the CFM opcode is LMM (43), LMR (42), DMM (47) or DMR (46),
- the MEL field of the CFM header equals the context's ``mel``, the context is
  valid and the enable for the opcode's kind is set.

With *h* = 14 + 4 x (number of tags), the CFM header starts at byte *h*. Its
byte *h* holds MEL in bits 7:5, byte *h + 1* the opcode. The field that the
egress lane writes is:

====== ============== ============== ======= ===============================
Opcode Field          Offset         Bytes   Value written
====== ============== ============== ======= ===============================
LMM    TxFCf          *h* + 4        4       Transmit count
LMR    TxFCb          *h* + 12       4       Transmit count
DMM    TxTimeStampf   *h* + 4        8       Time stamp
DMR    TxTimeStampb   *h* + 20       8       Time stamp
====== ============== ============== ======= ===============================

Values are written most significant byte first. A time stamp is the seconds
(32 bits) followed by the nanoseconds (32 bits) of the time of day when the
frame's first beat was accepted.

Egress FCS
~~~~~~~~~~

The egress lane patches the frame's own FCS by the CRC-32 of the bytes that it
changed, so a frame that arrived with a bad FCS leaves with a bad FCS, and a
good one with a good FCS. The FCS is the last four bytes of the frame as given
by ``qm_tx_len``. If the frame's end disagrees with ``qm_tx_len`` (``eop`` on
another beat, or another ``empty``), the lane writes no FCS patch bytes from
the beat where the disagreement shows onwards. If part of the patch had
already been written into an earlier beat (the FCS straddles two beats), the
lane instead XORs the complement of each remaining patch byte into the byte at
the position planned for it. The error that the frame then carries is 0xFF in
one byte or more, which no CRC-32 check accepts, so the frame always leaves
with a bad FCS. The inserted field itself is written as planned.

The disagreement shows at the earlier of the beat that carries ``eop`` and
the beat that should have carried it, or at the last beat itself when only
``empty`` differs. A frame that is not stamped leaves unchanged whatever its
end. In a frame whose end disagrees with ``qm_tx_len``, the header is read
and the field and patch bytes are written at the positions planned from
``qm_tx_len``, even where these lie in unused bytes of the last beat.
Otherwise unused bytes of a last beat are passed on as they came.

Ingress stamps
~~~~~~~~~~~~~~

For every measurement frame received on lane *l*, ``qm_rx_stamp_valid[l]`` is
high for one cycle, exactly ``LANES + 2`` cycles after the cycle in which the
frame's ``eop`` beat is on ``qm_rx`` with ``qm_rx_valid`` high. The stamp holds
the receive count and the time stamp of the frame's first beat. Stamps leave
in frame order and at least four cycles apart. They have no ready, and
``qm_rx_stamp`` is undefined while ``qm_rx_stamp_valid`` is low. The frame
itself leaves unchanged.

Configuration port
------------------

A request packet is a header word followed by zero or one data word. Every
request gets a response packet of two words. Requests are served one at a
time, in order. ``cfg_in_ready`` stays low from the last word of a request
until its response has been accepted.

Request header
~~~~~~~~~~~~~~

====== ========= ============================================================
Bits   Field     Meaning
====== ========= ============================================================
31:28  opcode    1 read (header only), 2 write (header and one data word)
27:24  target    See the register map
23:20  lane      Lane of a context read, otherwise 0
19:16  \-        0
15:0   address   Register, MEP or counter index
====== ========= ============================================================

Response
~~~~~~~~

Word 0 repeats the request header with its bits 19:16 replaced by the status.
Word 1 carries the read data (0 for a write or a rejected request) and has
``cfg_out_last`` set.

====== ====================================================================
Status Meaning
====== ====================================================================
0      Done
1      Unknown opcode, target, lane or address. Nothing was changed.
2      Wrong packet length. Nothing was changed.
====== ====================================================================

A response is sent only after a write has taken effect.

Response timing
~~~~~~~~~~~~~~~

A request whose last word is accepted in cycle *t* has the first word of its
response on ``cfg_out_data`` with ``cfg_out_valid`` high from the cycle
given below. The figures hold when no lane traffic meets the access. A
counter access waits for a cycle in which its bank has no lane update
pending, and a context access for a cycle in which no lane reads its copy
(see Where requests meet), which makes the response later by the wait.

======================================== ========================
Request                                  First response word
======================================== ========================
Status 1 or 2                            *t* + 3
Global, memory BIST                      *t* + 3
Time of day                              *t* + 4
Context read                             *t* + 5
Context write                            *t* + 6
Counter read or write (targets 2 and 3)  *t* + 9
======================================== ========================

The status is decided in this order: an unknown opcode gives 1, then a packet
of the wrong length gives 2, then an unknown target, lane or address, a write
to a read-only register or a read of a write-only one gives 1. Bits 19:16 of a
request are ignored. The lane field must be 0 except on a context read, where
it must be below ``LANES``.

Register map
~~~~~~~~~~~~

====== ======= ====== ==========================================================
Target Address Access Contents
====== ======= ====== ==========================================================
0      0       R      Identity, 0x4F41_4D00 + LANES
0      1       R      Status: bit 0 initialisation done
1      MEP     R/W    Context word. A write goes to every lane's copy, a read
                      comes from the copy of the header's lane.
2      index   R/W    Transmit counter {MEP[7:0], priority[2:0]}
3      index   R/W    Receive counter {MEP[7:0], priority[2:0]}
4      0       R/W    Time of day seconds. A read also captures nanoseconds
                      and fraction for addresses 1 and 2. A write sets the
                      load value. Reset value 0.
4      1       R/W    Nanoseconds (captured value, load value). Reset value 0.
4      2       R/W    Fraction, bits 23:0 (captured value, load value).
                      Reset value 0.
4      3       R/W    Increment: nanoseconds in 31:24, fraction in 23:0.
                      Reset value 0x08B2_1643.
4      4       W      Command: writing bit 0 set loads the time of day from
                      the load values
4      5       W      Step: a signed nanoseconds offset, magnitude below
                      10\ :sup:`9`, added once to the time of day
5      0       R      Memory BIST: bit 0 done, bit 1 fail
5      1       R      Memory BIST failures, one bit a macro: transmit banks
                      0 to 3 in bits 3:0, receive banks in 7:4, context
                      stores of lanes 0 and up from bit 8
====== ======= ====== ==========================================================

Time of day
~~~~~~~~~~~

The time of day counts seconds, nanoseconds (0 to 999,999,999) and a 24-bit
fraction of a nanosecond. It starts from zero at reset and adds the increment
in every ``core_clk`` cycle, carrying nanoseconds into seconds at 10\ :sup:`9`.
The default increment is 8 ns plus 0xB21643 x 2\ :sup:`-24` ns, the nearest
value to 200/23 ns.

A load replaces the counter's value in the cycle in which it takes effect,
so that cycle's increment is lost. A step is added on top of that cycle's
increment. Seconds wrap at 2\ :sup:`32`. A new increment is first added at
the end of cycle *w + 3*, where *w* is the cycle in which the write's last
word is accepted. A captured read takes the counter itself, not a lane's
copy. Loading nanoseconds of 10\ :sup:`9` or more is not allowed.

A lane samples a registered copy of the time of day, which lags the counter by
one cycle. A frame whose first beat is accepted in cycle *t* is stamped with
the counter's value of cycle *t - 1*. A load takes effect in the counter
three cycles after the cycle in which its request's last word is accepted, so
a frame accepted four cycles after that word sees the new time. A step takes
effect one cycle later than a load, four cycles after the last word, and
frames accepted from five cycles after that word see the stepped time.

Where requests meet
-------------------

================================== =========================================
Case                               Outcome
================================== =========================================
Several lanes update one counter   Every update is counted once. A bank
in the same or adjacent cycles     serves one update a cycle, lanes in
                                   round-robin order, and each lane waits at
                                   most ``LANES - 1`` cycles. Each frame
                                   reports the count including itself, so
                                   the values are consecutive in grant order.
Configuration write or read of a   The bank serves the configuration access
counter against lane updates       only in a cycle with no lane request
                                   pending. Updates granted before it are
                                   included in a read and overwritten by a
                                   write. Updates granted after it count on
                                   from the written value. Under a sustained
                                   full load on that bank the access, and the
                                   configuration port with it, waits until
                                   the load eases.
Context write against lane reads   Each lane's copy is written in the first
                                   cycle in which neither direction of that
                                   lane reads it, within three cycles. A frame
                                   whose start is accepted before the write
                                   reaches its lane's copy uses the old word,
                                   a later one the new word. Lanes can switch
                                   up to three cycles apart.
Time-of-day load or step against   Frames accepted up to three cycles after
sampling                           a load's last word, or up to four cycles
                                   after a step's, use the old time, later
                                   ones the new time.
Configuration request against      The request waits, with ``cfg_in_ready``
initialisation after reset         low, until initialisation has finished.
================================== =========================================

Resets
------

============== ================ ===========================================
Reset          Minimum length   Effect
============== ================ ===========================================
core_rst_n     4 ``core_clk``   Clears every core register at once and
               cycles           stops every output. After release, counters
                                and contexts are cleared by a sweep of 512
                                cycles, then the inputs become ready (see
                                Ready after reset). The phase counter is
                                not touched.
test_rst_n     4 ``test_clk``   Clears the phase counter, which stops the
               cycles           shift clocks in test mode. Nothing in the
                                core is touched.
============== ================ ===========================================

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock domain. The core reset then passes one more
register in each unit, so a unit leaves reset on the third rising edge of
``core_clk`` after the release. In test mode (``scan_mode`` high) the core
synchronizers and these registers are bypassed.

Test
----

In functional mode (``scan_mode`` low) all logic runs on ``core_clk``. In test
mode it runs on ``test_clk`` through four group clock gates. The phase counter
counts ``test_clk`` cycles modulo four and is brought out on ``scan_phase``.
Group *g* is clocked on every rising edge of ``test_clk`` at which
``scan_phase`` equals *g* just before that edge, so the four shift clocks are
25 MHz pulse trains 10 ns apart. Each of the 16 scan chains belongs to one
group (chains ``4g`` to ``4g + 3`` to group *g*). Drive the scan inputs of
group *g* at most 16 ns after that group's edge and hold them until its next
edge, 40 ns later, which captures them. Read ``scan_out`` of group *g* from
24 ns after that group's edge until its next edge. Other ports are timed the
same way against the groups of the flops that they reach, which the layout
decides, so hold them static during shift. Change ``scan_en`` and
``core_rst_n`` only while ``test_clk`` is stopped for at least 40 ns. The chain
and phase definitions are generated from the final netlist by
``scripts/scan_definitions.py`` and handed over with it: each chain's ports,
length, shift clock and flop order from ``scan_in``, the phase decode and the
shift and capture procedure.

Memory BIST runs when ``mbist_en`` rises with ``scan_mode`` low, or when the
units leave reset with it high. It tests
every macro in parallel with a March C- algorithm and raises ``mbist_done``
when it has finished, a few thousand cycles later, with ``mbist_fail`` high if any
macro miscompared. ``mbist_en`` must stay high until ``mbist_done`` is read.
The lane inputs stop accepting beats from the second cycle after
``mbist_en`` rises and stay stopped while it is high, and memory
contents are lost, so assert ``core_rst_n`` before functional use.
