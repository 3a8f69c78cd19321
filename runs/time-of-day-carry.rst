Time-of-day double carry and mbist_en timing (run rel7)
=======================================================

A step of 999,999,999 ns on top of nanoseconds near 10\ :sup:`9` and the
increment makes a sum of up to 2 x 10\ :sup:`9` + 254 ns. The adder formed
the plain sum and the sums wrapped by plus and minus 10\ :sup:`9`, and took
the minus-10\ :sup:`9` one whenever it was not negative, so for one cycle
the counter held seconds S + 1 and nanoseconds of 10\ :sup:`9` or more.
Frames accepted in the next cycle carried that value. Commit 7ac442d adds
the candidate wrapped by minus 2 x 10\ :sup:`9` with seconds + 2. The
bench's config run now steps across two seconds four times (a82452b). On
the RTL before the mend it fails::

    BENCH FAIL cycle 2131, test config: ingress lane 0 frame 94 (CFM opcode 47
    MEL 1, 0 tags, 64 bytes, w + 5 of the step in cycle 2116, MEP 1 prio 0,
    accepted cycle 2121): stamp time 3519638030 s 1000000006 ns, expected
    3519638031 s 6 ns (time of cycle 2120)

and a copy with the ingress frames taken out fails on the egress field in
the same way. All twelve runs pass on 7ac442d.

The functional and BIST constraints held ``mbist_en`` at 0 and 1 by case
analysis, so no sign-off mode timed it against ``core_clk``, and the
hand-off timing model, written from the functional constraints, had no arc
on it. Commit 5c31ab9 leaves it free in both modes, on the south edge's
4.35 ns budget. The layout flow's own constraints already timed it there.

Run rel6's sign-off read hold at -0.185 ns at fast, led by the memories'
data inputs, where the flow's last repair had read +0.048 ns. Commit
b6a7ab4 gives the memory clock pins 0.30 ns of hold uncertainty in the
flow's constraints only.

Run rel7
--------

Run rel7 is the layout of commit b6a7ab4, every stage from synthesis (8
threads, 2 h 23 min, with only its own sign-off and the CI rehearsal
beside it). Its flow figures, each the stage's last repair line or the
hook's own lines (slow corner, the flow's mixed-mode constraints):

=============================== ================== ==================
Figure                          rel6               rel7
=============================== ================== ==================
Placed setup                    -0.098 ns          -0.113 ns
Tree, setup                     -0.301 ns          -0.188 ns
Fresh global route              -1.074 ns          -0.689 ns
Repaired on it                  -0.020 ns          -0.235 ns
Hold after that repair          +0.048 ns          +0.050 ns
Hold buffers (own check)        2,318, 2.81%       2,854, 3.44%
Detailed route markers          0                  0
Antenna nets after the rounds   4                  0
=============================== ================== ==================

The hook's setup repair reached -0.016 ns against its 0.3 ns margin on
``u_tod_counter.seconds[17]``, and legalization and the incremental
global route took it to -0.235 ns. The four-candidate adder is now the
longest logic in the counter. Detailed routing took four antenna rounds
(241, 47, 7 and 3 nets found), and the router's last check found none.

Sign-off
--------

``signoff run signoff/oam.toml`` with every group but the DRC deck, the
record, coverage and mutants (``--only``, ``-j 6``, commit a66bc64, whose
design files are rel7's): lock, design, bench, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power,
ir, lvs, corners and parasitics passed. Coverage and mutants passed in the
CI rehearsal of the same commit (28 of 30 and 16 of 20, the six survivors
of the verification plan's table).

=============================== ================== ==================
Figure (sign-off)               rel6               rel7
=============================== ================== ==================
Setup, func and BIST, slow      -0.404 ns, 51 ep   -0.390 ns, 19 ep
Setup TNS                       -5.56 ns           -2.65 ns
Hold, fast                      -0.185 ns, 97 ep   -0.018 ns, 3 ep
Output hold, fast               not recorded       -0.053 ns, 18 ports
Slew pins over, slow            89                 99
Capacitance pins over, slow     87                 106
Antenna                         4 nets             pass
=============================== ================== ==================

The setup misses, all at slow in func and BIST::

    -0.390 lane[0].u_context_store.u_sram.u_macro/A_MEN <- lane[0].u_lane_tx.ctx_read
    -0.274 u_tod_counter.nanoseconds[23]/D <- u_tod_counter.nanoseconds[2]
    -0.271 lane[0].u_lane_tx.u_patch.patch[17]/D <- lane[0].u_lane_tx.u_patch.partial[17]
    -0.205 lane[2].u_lane_tx.u_queue.slot_count[32]/D <- u_tx_counters.bank[2].u_bank.res_valid[2]
    -0.190 lane[0].u_context_store.u_sram.u_macro/A_REN <- lane[0].u_lane_tx.ctx_read
    -0.048 lane[1].u_lane_tx.u_patch.window_state[29]/D <- lane[1].u_lane_tx.stage_sop[6]

and nine more time-of-day endpoints from ``nanoseconds[2]`` (-0.189 to
-0.0001 ns). The memory-input hold misses are gone; the three internal
ones left run from lane 1's stamp queue to its stage data (-0.018 ns), and
the output misses are lane 2's ``cl_tx_data`` (-0.053 ns at fast).

``mbist_en`` is now timed in both modes: its worst setup path ends at
``u_mbist_sequencer.bist_address[0]`` with +0.397 ns at slow, and its hold
path at ``u_config_port.lane_enable`` with +0.408 ns at fast. The scan
modes pass setup and hold. ``make handoff`` and ``make handoff-check`` on
rel7 passed (the abstract, the three corners' models and the four modes'
constraints), and each corner's model carries ``setup_rising`` and
``hold_rising`` arcs from ``mbist_en`` to ``core_clk`` (slow: setup -1.49
and -1.67 ns, hold 3.13 and 3.08 ns for rising and falling data, against the clock
port, before its insertion delay of about 4 ns).

The own checks (``make -k own-checks NUM_CORES=2``) all passed: 16 chains
of at most 699 flops shift (11,175 flops, 22,377 bits), no control output
unknown after reset, the internal gate and BIST-fault checks, floorplan
(52.7% at the floorplan), hold-buffer area 3.44% (2,854 buffers), shift
clock spread 0.676 ns at slow, the shift drop 10.6 mV on VDD and 10.1 mV
on VSS at 1.25 times 95.7 mW (estimate), and no TopMetal2.

Not run on rel7: the DRC deck, the sign-off record.
