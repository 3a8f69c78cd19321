Verification plan
~~~~~~~~~~~~~~~~~

The testbench runs once for each entry below, at most twelve runs in 40 s
together. Every run prints the egress latency and its spread as figures and
ends with ``BENCH PASS`` or ``BENCH FAIL``. In every run the bench models
each bank's round-robin arbiter from the starts of packet it sees, and when a
counter is read back at the end, each count that a frame carried must equal
that frame's place in the modelled grant order. Every configuration response
must start in the cycle that the interface's response timing gives, counted
from the request's last word. A counter or context access may start later
only when some lane accepted a start of packet from 16 cycles before that
word on.

================ ==============================================================
Run              What it drives and checks
================ ==============================================================
workload         Every lane in both directions with back-to-back 64-byte
                 frames, a fifth of them stamped. Throughput, latency and the
                 power workload.
contention       Every lane on one bank, back-to-back updates of one counter,
                 and a configuration read queued behind a sustained full load.
                 Each queued access must be answered within 64 cycles of the
                 later of the load's end and the answer before it, which
                 bounds a hang but no latency.
                 Rounds of updates that start together on each bank, read
                 between rounds, with every count checked against the
                 round-robin order. Counters on every bank preloaded one
                 update short of a carry (at 0xFF, 0xFFFF, 0xFFFFFF,
                 0x7FFFFFFF and the wrap), so that carries come through the
                 result register, both history registers and the read word.
gaps             Random gaps inside frames, lengths whose FCS straddles two
                 beats, frames with a bad FCS. Long stamped frames followed by
                 runts and short stamped frames on one counter.
backpressure     Sinks that drop ready mid-frame for 100 cycles, checked
                 against the ready latency.
ingress          Ingress frames with later beats held back, stamp timing and
                 contents.
tags             Zero, one and two VLAN tags on every opcode, runts, other
                 EtherTypes, MEL mismatch, disabled contexts.
resets           Each reset held for exactly four cycles of its own clock, as
                 measured at the port: the test reset and then the core reset
                 from the start state, each alone and both together in
                 mid-traffic, and one of them in each cycle of a transfer
                 between units (see below). Frames and configuration reads
                 are offered from the first cycle after every release. In
                 every run each input must become ready on the edge after
                 the release that Resets gives, no earlier and no later.
config           Context, counter and time-of-day registers, default
                 increment, load and step, malformed packets. Steps of almost
                 a second both ways, an increment change under delay
                 measurement frames, each captured read against the counter
                 of *w + 3*. Steps of +999,999,999 ns with the counter at
                 999,999,992 to 999,999,999 ns in *w + 3*, so that the sum
                 reaches 2 x 10\ :sup:`9` or falls just short, one of them
                 across the seconds wrap: a delay measurement frame accepted
                 in *w + 5* on every lane in both directions must carry the
                 counter of *w + 4* in its egress field or ingress stamp,
                 with the whole sum carried into seconds. Walking ones,
                 walking zeros and random words through a counter of every
                 bank.
mbist            The procedure of the memory BIST user guide, twice without a
                 reset: lanes refusing beats from the second cycle, status
                 read while the test runs, ``mbist_done`` exactly 5,127
                 cycles after ``mbist_en``, the result on the pins and in
                 registers 5.0 and 5.1, ``mbist_done`` falling and the result
                 staying readable after ``mbist_en`` falls. Then a core reset
                 at the minimum length and normal traffic.
truncation       Frames whose end disagrees with ``qm_tx_len``.
vectors          Egress frames and expected output from the reference model.
testmode         Test mode entered with both clocks stopped and beats in flight
                 on every lane, capture, shift and a core reset there, then
                 functional traffic again. The checks hold for any grouping
                 of the flops (see below).
================ ==============================================================

In the resets run each transfer is first timed undisturbed, from its first
request word or accepted beat to its last response word or stamp, and then
hit once in each of those cycles:

======================= =================================== ===================
Transfer                Hit by                              Then read
======================= =================================== ===================
Receive counter write   core reset, both resets, test reset The counter
Transmit counter write  core reset                          The counter
Context write           core reset                          Every lane's copy
Counted frame (lane 1,  core reset, both resets, test reset Two more frames on
both directions)                                            its counter
======================= =================================== ===================

After a core reset the counter or context must read zero and the next two
frames must count 1 and 2. After the test reset alone the write must have
taken effect and every frame must be counted as usual. The bench also checks
that no response appears without a request.

The testmode run leaves out everything that depends on which group clocks a
flop, since the layout decides that (see Clocks and modes). It holds when
functional paths cross groups and a pipeline moves through several stages in
one turn of the phase counter. The run checks that:

- no output changes while only ``core_clk`` runs in test mode, with the
  phase counter stopped in each of its four states in turn, or while
  ``test_clk`` runs with the test reset held, although beats are in flight,
- every output changes only on a rising edge of ``test_clk``, and each
  registered lane output (valid, sop, eop, empty and data) always on the
  edges of the same group, in capture and in shift,
- every lane output valid that was high when test mode began falls, and all
  lane, stamp and response valids are low once the inputs have been idle for
  32 turns of the phase counter,
- the core reset in test mode drops every ready and valid at once, without a
  clock edge, and they stay low while it is held and while the inputs stay
  idle after it,
- the phase counter holds 0 in the test reset and counts 1, 2, 3, 0 after it,
- the bench changes ``scan_en`` and ``core_rst_n`` only while ``test_clk`` has
  been stopped for 40 ns, and restarts it no sooner than 40 ns after (a copy
  of the bench that raises ``scan_en`` with ``test_clk`` running fails).

Besides the RTL, the run was tried outside sign-off on the synthesized
netlist with the clock pin of every flop and stage gate moved to a random
group (two such assignments, from random and all-ones starts), where it
passes and the previous testmode run, which expected lane *g* on group *g*,
fails. Copies of the RTL whose clock mux ignores ``scan_mode``, whose gates
ignore the test reset, or whose gate 1 also opens in cycle 3 each fail the
run. Which group pulses in which cycle is checked inside the design, by the
check below.

Checks inside the design
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off refuses a bench that reaches inside the design (design check,
``bench/inside``), and the flat netlists name the group gates and macros
differently from the RTL, so the checks that need internal signals run in a
bench of their own. ``bash tests/internal/run.sh`` builds it on the RTL, and
``bash tests/internal/run.sh NETLIST`` on a flat netlist, with cells modelled
from the kit's Liberty. ``--bad`` builds a copy whose group gate 2 opens in
cycle 1 and expects a wrong failure bit, and both must fail. It has run on
the RTL and on the synthesized netlist. The final netlist was not at hand,
and its gate and macro names are assumed to be those of the synthesized one,
since the layout flow keeps these instances. A name that it lacks stops the
build, and the check then fails.

================ ==============================================================
Test             What it checks
================ ==============================================================
groups           At the four group clock gate outputs: every gate passes
                 every ``core_clk`` pulse in functional and BIST modes. In
                 test mode, with ``core_clk`` running, no gate pulses in the
                 test reset, and afterwards exactly one gate pulses on every
                 rising edge of ``test_clk``, gate *g* in cycle *g* of every
                 four, each 40 ns after its own previous pulse and 10 ns after
                 the gate before it, high for 5 ns, in capture, in shift and
                 after a test reset in shift. ``scan_en`` changes only while
                 ``test_clk`` is stopped.
bist_fault       The read data of one macro forced to 0x00000001 through a
                 BIST run, once for each of the eleven macros: the run takes
                 5,127 cycles, ``mbist_fail`` is high, register 5.0 reads 0x3
                 and register 5.1 has exactly that macro's bit.
================ ==============================================================

The force acts on the macro's ``A_DOUT`` pin, which is the wrapper's read
data output, since the wrappers do not survive synthesis as instances and
the macros do.

The Murphi models (``make model``) check the bank pipeline and the
lane-to-bank messages outside CI. The reference model has its own unit tests,
run in CI.

Mutation
~~~~~~~~

``signoff run --only mutants`` draws its mutants from the RTL as Yosys reads
it. On the first draw the bench caught the bars' share, and seven mutants
survived. Better checks then caught three of them (a group clock enable in
test mode, a configuration write bit of the receive banks, and the
round-robin pointer on a configuration grant), and the contention run's
preloads near carry boundaries caught a later one in the receive bank 0
history incrementer.

The draw on the RTL with the BIST bus registered at every collar catches 28
of the 30 mutants over all modules and 17 of the 20 in control logic. One
control mutant (``field_mark`` of lane 0 never reset, a survivor of the
draw before) was set aside by sign-off's rule for idle and scan-only
changes and drawn again. The resets run's
sweep catches one that no earlier run reached: with the reset stage of the
receive crossbar stuck released, a counter write still pending in the
crossbar when the core reset hits survives it and lands after the sweep.
The draw on the RTL with the time-of-day accesses and the BIST hold
registered catches 28 of the 30 mutants over all modules and 16 of the 20
in control logic. Its six survivors are all in the table below, the
``field_mark`` one among them. They change no port output for any input
that the interface allows, so no bench check can catch them:

========================================== ==================================================
Survivor                                   Why no legal input shows it
========================================== ==================================================
Queue entry released only at end of packet The next owner of an entry starts at least five
(``lane_tx`` frame_done, lane 0)           cycles after this frame's end, so its count
                                           arrives after the end has passed insertion.
Bit 30 of the time-of-day sum stuck at 1   Below 10\ :sup:`9` ns and with steps below
                                           10\ :sup:`9` in magnitude, a sum with bit 30
                                           clear never reaches the wrap compare differently
                                           (a z3 query over those ranges is unsatisfiable).
Field write without its count (lane 1)     The count returns by t + LANES + 4 and the
                                           earliest field beat reaches insertion one cycle
                                           later. This holds as ``mbist_en`` rises too,
                                           because the bank grants lane updates whatever the
                                           BIST does.
BIST address not cleared in CLEAR          The mutant clears the address in every state but
                                           MARCH and CLEAR instead, so the address is zero
                                           when MARCH starts either way. It differs only on
                                           the macros' BIST address pins while no access is
                                           enabled.
``field_mark`` of lane 0 never reset       The stage loads its reset predecessor on every
                                           edge, so one edge of a functional reset clears
                                           it. A reset without clock edges, as in test mode,
                                           leaves a mark that reaches insertion with the
                                           stage invalid, where it loads no data register
                                           and changes only the FCS patch's window, which
                                           the first write of every field replaces.
``slot_write`` of the transmit crossbar    Every access that the crossbar takes loads it
never reset                                before a bank uses it.
========================================== ==================================================

With random register start states, the RTL assertion in the stamp queue can
fire in the ``resets`` run before the first reset has acted. The assertion
holds from reset on, the gate-level runs have no assertions, and sign-off's
RTL runs start from zero, so this is listed rather than fixed.

The bench and the reference model add a new time-of-day increment first at
the end of *w + 3*, as the time-of-day schedule gives it. Before time zero is
known the bench treats the time as unknown from *w + 4* until the next load.

No configuration read returns the counter of *w + 4* after a step, since the
next request's capture comes at *w + 9* at the earliest. The step cases of
the config run therefore take it from the frames accepted in *w + 5*, and
hold the step's data word back until the planned cycle *w*, so that the
counter reaches the chosen time in *w + 3*.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-x`` simulates the RTL in Icarus Verilog with every register
starting at X, holds both resets for eight core cycles and checks that no
control output is unknown from three cycles after the release onwards, and
that every one is low during reset. Icarus 13 cannot compile four constructs
of the RTL, so the script simulates a copy in which they are rewritten to
equivalent forms: the stamp queue's assertion is dropped, the lane's arrays
of mark structures are declared packed, a two-index select in the crossbar
is written as a shift, and two enumerated assignments get a cast. A run
with one reset removed from the copy (``scripts/reset_x.sh --bad``) fails on
``cfg_out_valid``.

Layout checks
~~~~~~~~~~~~~

``signoff`` judges timing, layout, power, drop, DRC and LVS. The project's own
scripts cover the targets that it does not measure. ``make signoff`` runs them
all after ``signoff``, and ``make own-checks-bad`` runs each one on a damaged
copy, where it must fail.

======================= ============================================ ============================================
Check (make target)     What it holds                                Bad input
======================= ============================================ ============================================
``shift-sim``           A pattern shifted through every chain of the Two scan links swapped, one chain length
                        final netlist in Verilator, checked bit for  wrong in the chain file
                        bit at ``scan_out``, with ``scan_en``
                        changed only while ``test_clk`` is stopped
``reset-x``             No control output unknown after reset, in    One reset removed
                        Icarus from an all-X start
``check-floorplan``     Utilization, notch, macro orientation, pin   One macro turned R90, TopMetal2 named as a
                        edges, routing layers, chains balanced       routing layer, one flop moved to another
                        within one flop and on their own group       group
``check-utilization``   Utilization over the L, 52% +/- 2 at the     Die and core grown 10%
                        floorplan
``check-hold-area``     Hold buffers under 8% of the cell area       Extra cells named as hold buffers
``check-shift-spread``  Each shift clock's arrivals within 0.8 ns,   Four flops clocked through delay cells
                        at the slow, typical and fast corners
``check-ir-shift``      Static drop at 1.25 times the scan-shift     Each rail fed at one point only
                        peak within 24 mV a rail
``check-tm2``           No TopMetal2 line closer than 5 um to a      Two wide lines 3 um apart over 100 um
                        wide one over 50 um (TM2.bR)
======================= ============================================ ============================================

The SDC sets no clock slew limit, so no clock-pin slew script is needed.
``signoff`` holds clock-pin slew at the typical corner itself.

Limits of these checks:

- The shift simulation has no delays and Verilator has no X, so every flop
  and latch starts at a random value instead. The SRAMs are stubs that read
  zero, so the simulation does not show that their enables stay low in test
  mode.
- The spread check uses the late arrival at both ends, with the SDC's 5%
  derate, so it reads about 5% high. SRAM clock pins count as sinks.
- The hold-buffer check finds hold buffers by the resizer's names
  (``hold`` and a number).
- The drop check drives every data input and every scan flop at a toggle
  rate of one half a shift cycle, at the typical corner, and scales the drop
  by 1.25, since static drop is linear in current. The analysis cuts a rail
  where two cells' supply stubs are a few nanometres out of line and models
  the sliver as a large resistor, so figures are high where a rail is fed
  from one side only.
- The TopMetal2 check does not exclude inductor regions.
