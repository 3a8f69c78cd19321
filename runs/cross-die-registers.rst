Register stages on the cross-die control paths
==============================================

Run rel5's sign-off read setup at -0.640 ns in functional mode at the slow
corner (161 endpoints). Sorted by start and end register, the five classes
at the top were one-cycle paths across the die, and the rest lay inside a
lane or inside the time-of-day counter:

====== === ==================================================================
Worst  Ep  Start to end
====== === ==================================================================
-0.640 14  u_mbist_sequencer.state to every macro's A_MEN and B_MEN
-0.588 6   u_config_port.request to u_config_port.out_data
-0.569 2   a transmit bank's cfg_done to u_tx_counters.cfg_rdata
-0.565 29  u_config_port.address to the time-of-day capture, load, read and
           count registers
-0.404 27  lane stage_sop to u_patch.window_state
-0.343 1   lane_tx.ctx_read to the context macro's address
-0.268 8   a bank's forwarding select into res_count
-0.263 40  u_tod_counter.nanoseconds to seconds and to itself
-0.226 14  lane field_written to u_patch.partial
-0.184 2   a bank's res_valid to the lane's stamp queue
-0.181 16  lane field_mark to u_patch.window_state
====== === ==================================================================

The first four classes had a decode in the source unit and a long wire in
the same cycle. The functional macro enables were gated with the BIST
sequencer's hold, decoded from its state and carried to all eleven macros
(a buf_2 driving 530 fF). The configuration port chose its response word
with a decode of the stored header. Each bank's configuration count was
gated with its done flag, which fanned out to 32 gates at each bank of a
quad 1.4 mm long. The time-of-day counter decoded the configuration
port's address in the cycle in which it chose between loading and counting
for all 86 bits.

Changes
-------

Commit c9ad05a registered the four, and synthesis then gave 11,470 flops,
over the 11,200 that sixteen chains of 700 allow. Commit 93fc8bb kept the
fixes that cost few flops:

================================= ============================== =========
Path                              Change                         Flops
================================= ============================== =========
BIST hold to the macro enables    a hold register beside each    11
                                  memory
Header to the response word       the time-of-day select held in 2
                                  a register, and a time-of-day
                                  access one cycle longer
Bank done to the counter answer   the answer selected by the     0
                                  request index, which holds
                                  from the request on
Address to the time of day        decoded strobes and the read   10
                                  address registered beside the
                                  counter
================================= ============================== =========

The design now has 11,179 flops, 11,175 of them in the chains (16 of at
most 699). A time-of-day request now answers at t + 4 and every
time-of-day access acts one cycle later (doc/interface.rst, Response
timing and Time of day). The counter response stays at t + 9. The bench
and the reference model follow the new cycles, and the bench now also
checks the first response word of every request kind at its exact cycle,
which it did not before. A copy of the bench with the counter response at
8 or 10 cycles, or the context write response at 5 or 7, failed its config
run in each of the four cases.

Commit 5b5eae3 also gives the setup repair on the fresh global routes a
margin of 0.3 ns, since rel5's repair ended at -0.148 ns and sign-off read
-0.640 ns.

Run rel6
--------

Run rel6 is the layout of commit 93fc8bb, every stage from synthesis (8
threads, beside other runs on the same machine).

Its flow figures, each the stage's last repair line or the hook's own
lines (slow corner, the flow's mixed-mode constraints):

=============================== ================== ==================
Figure                          rel5               rel6
=============================== ================== ==================
Placed setup                    -0.326 ns          -0.098 ns
Tree, setup                     -0.753 ns          -0.301 ns
Global route, setup             -0.966 ns, 66 ep   -0.087 ns, 14 ep
Fresh global route              -0.612 ns          -1.074 ns
Repaired on it                  -0.148 ns          -0.020 ns
Hold after that repair          -0.020 ns          +0.048 ns
Detailed route markers          0                  0
=============================== ================== ==================

The worst tree and global-route endpoints are no longer on the four
paths above: u_clock_control.u_group_gate0's enable after the tree, and
u_tod_counter.nanoseconds[13] (the carry class) at global routing. The
hook's repair added 123 buffers in 84 nets for slew, fanout and
capacitance, 176 buffers with 152 cells resized and 150 pin swaps for
setup (237 s with the 0.3 ns margin, 72 s without it in rel5), and 71 hold
buffers. Detailed routing took five antenna rounds (228, 35, 12, 5 and 4
nets found) against rel5's four. The whole layout took longer than rel5's
3 h 22 min because the routed ECO of rel5, a CI rehearsal, the bench and mutant runs and
the DRC deck on rel5 shared the machine.

The router's last antenna check still found 4 nets (5 pins) after the
fifth round, and sign-off's antenna group fails on the same 4 nets::

    FAIL  antenna      0 of 1 items passed, 170 s
            fail nets: 4 nets break an antenna rule: net9374 on Metal2 at
            u_rx_counters.bank[2].u_bank.u_collar.macro_address[1]$_DFF_PN0_/D
            (ratio 274.36, at most 200.00), net9354 on Metal4 at
            u_rx_counters.bank[2].u_bank.u_collar.macro_address[6]$_DFF_PN0_/D
            (ratio 332.62, at most 200.00), lane[1].u_lane_rx.input_data[37]
            on Metal2 at hold15870/A (ratio 221.41, at most 200.00) and 1 more

Two of them feed the registered BIST bus of a receive collar, whose inputs
come from the sequencer across the die. A diode round on the routed
database (the ECO stage's antenna loop) is the fix; it has not been run.

Sign-off ran the parasitics, slack, electrical, clocks and antenna groups
on rel6 (``signoff run --only``, 14 threads). The four classes above are
gone from its list of misses:

=============================== ======================== ========================
Figure (func, slow unless named) rel5                    rel6
=============================== ======================== ========================
Setup WNS                       -0.640 ns                -0.404 ns
Setup endpoints, total          161, 28.2 ns             51, 5.56 ns
Hold at fast                    -0.076 ns, 7 endpoints   -0.185 ns, 97 endpoints
Hold at slow                    pass                     -0.275 ns, 16 endpoints
Slew / capacitance pins         107 / 93                 89 / 87
Antenna                         pass                     4 nets
=============================== ======================== ========================

Its setup misses, by start and end register::

    -0.404   1 lane[].u_lane_tx.ctx_read -> lane[].u_context_store.u_sram.u_macro/A_MEN
    -0.304  10 u_tx_counters.bank[].u_bank.res_valid[] -> lane[].u_lane_tx.u_queue.slot_count[]
    -0.228   4 u_config_port.request[] -> u_config_port.response[]
    -0.215  20 lane[].u_lane_tx.stage_sop[] -> lane[].u_lane_tx.u_patch.window_state[]
    -0.178   6 u_tod_counter.seconds[] -> u_tod_counter.seconds[]

The worst is again one cycle across the die, from the egress lane's
context read strobe to its context macro in the south corridor. The hold
misses are led by the transmit bank 3 result register into its own macro's
B_DIN (-0.185 ns at fast), the SRAM data inputs of class 2 of the closure
plan; the flow's repair saw hold met at +0.048 ns on global routes. The
sign-off groups not named above, the DRC deck, the bench and the own
checks beyond those listed were not run on rel6 in this record.

.. image:: rel6.png
   :alt: Routed layout of run rel6

The whole layout took 4 h 52 min (``make layout NUM_CORES=8``), the
detailed-route step 3 h 39 min of it.
