Verification plan
~~~~~~~~~~~~~~~~~

The testbench runs once for each entry below, at most twelve runs in 40 s
together. Every run prints the egress latency and its spread as figures and
ends with ``BENCH PASS`` or ``BENCH FAIL``. In every run the bench models
each bank's round-robin arbiter from the starts of packet it sees, and when a
counter is read back at the end, each count that a frame carried must equal
that frame's place in the modelled grant order.

================ ==============================================================
Run              What it drives and checks
================ ==============================================================
workload         Every lane in both directions with back-to-back 64-byte
                 frames, a fifth of them stamped. Throughput, latency and the
                 power workload.
contention       Every lane on one bank, back-to-back updates of one counter,
                 and a configuration read queued behind a sustained full load.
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
resets           Each reset alone in mid-traffic and both together, at the
                 minimum length from a random state, with an access in the
                 first cycle after each ends.
config           Context, counter and time-of-day registers, default
                 increment, load and step, malformed packets. Steps of almost
                 a second both ways, and walking ones, walking zeros and
                 random words through a counter of every bank.
mbist            Memory BIST on every macro twice without a reset, each run
                 done in the cycle that the BIST schedule gives, then normal
                 traffic after reset.
truncation       Frames whose end disagrees with ``qm_tx_len``.
vectors          Egress frames and expected output from the reference model.
testmode         Test mode with ``core_clk`` stopped and ``scan_en`` low. The
                 phase counter, the initialisation sweep and an identity and
                 status read on group 3, and frames through every lane on its
                 own group clock.
================ ==============================================================

The Murphi models (``make model``) check the bank pipeline and the
lane-to-bank messages outside CI. The reference model has its own unit tests,
run in CI.

Mutation
~~~~~~~~

``signoff run --only mutants`` draws its mutants from the RTL as Yosys reads
it. On the first draw the bench caught the bars' share, and seven mutants
survived. Better checks now catch three of them (a group clock enable in test
mode, a configuration write bit of the receive banks, and the round-robin
pointer on a configuration grant). Four change no port output for any input
that the interface allows, so no bench check can catch them:

========================================== ==================================================
Survivor                                   Why no legal input shows it
========================================== ==================================================
Queue entry released only at end of packet The next owner of an entry starts at least five
(``lane_tx`` frame_done)                   cycles after this frame's end, so its count
                                           arrives after the end has passed insertion.
Bit 30 of the time-of-day sum stuck at 1   Below 10\ :sup:`9` ns and with steps below
                                           10\ :sup:`9` in magnitude, a sum with bit 30
                                           clear never reaches the wrap compare differently
                                           (a z3 query over those ranges is unsatisfiable).
Field write without its count (lane 1)     The count returns by t + LANES + 4 and the
                                           earliest field beat reaches insertion one cycle
                                           later.
BIST address not cleared in CLEAR          CLEAR is entered only from IDLE or reset, where
                                           the address is already zero.
========================================== ==================================================

The draw after the test-reset change in clock control (commit 0149c52) still
met both bars, with two more survivors:

========================================== ==================================================
Survivor                                   State
========================================== ==================================================
``field_mark`` of lane 0 never reset       Not analysed. The marks shift through the lane in
                                           L cycles, while the lanes stay not ready for the
                                           512-cycle sweep after reset, which suggests that
                                           no output can show it.
One carry term of the receive bank 0       Caught, in a second run of the mutants check,
history incrementer inverted               since the contention run preloads counters next
                                           to carry boundaries (see the run table).
========================================== ==================================================

With random register start states, the RTL assertion in the stamp queue can
fire in the ``resets`` run before the first reset has acted. The assertion
holds from reset on, the gate-level runs have no assertions, and sign-off's
RTL runs start from zero, so this is listed rather than fixed.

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
