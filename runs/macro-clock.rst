SRAM clock leaves and the time-of-day read
==========================================

Run rel2 is the layout of commit d739d1f: the outline frozen with the RTL
and the clock nets on Metal3 to Metal5. Its global-route repair ended with
setup at -1.60 ns (42 endpoints) and hold at -0.40 ns, both worse than run
rel1b's -0.51 and -0.49 ns. Two causes stood out in its global-route
database, each read with the flow's own parasitics.

SRAM clock leaves round the macro rows
--------------------------------------

The worst hold paths ended at the counter SRAMs, with a library hold time of
2.44 ns at the fast corner where the tables give at most 0.64 ns::

    clkbuf_leaf_5_group[3].u_core_reset_sync.clk/X (sg13g2_buf_16)   0.104   1.682
    u_rx_counters.bank[1].u_bank.u_sram.u_macro/B_CLK      2.839   1.119   2.801
    library hold time                                              2.440   5.246
    slack (VIOLATED)                                                      -2.223

Every SRAM clock pin sits on the macro edge that faces its channel, and the
tree builder clustered them by distance alone. The leaf above joined
receive bank 1's B_CLK, in the channel below that bank, with transmit bank
3's B_CLK 813 um further north, so its net ran round the end of receive
bank 1's row on Metal3 at 1.5 ohm/um. The slew of 2.84 ns at the pin then
drives the hold table far beyond its last index. Five macros read 0.29 to
1.05 ns of clock slew at the slow corner.

The tree now forms the SRAM clock pins into clusters of their own, at most
four pins within 40 um, which is one macro's two ports
(``-macro_clustering_size 4 -macro_clustering_max_diameter 40``). Both trees
below were built on rel2's placement and globally routed without repair, to
compare the tree alone:

============================ ========== ============
Global route, no repair      rel2 tree  macro clusters
============================ ========== ============
Worst SRAM clock slew (ns)   1.054      0.097
Hold WNS (ns)                -1.28      -1.13
Setup endpoints failing      1,112      848
============================ ========== ============

The worst setup path of the second tree, -9.7 ns, was one nor4_1 driving
529 fF from a transmit bank's result to lane 1's queue, which the
global-route repair buffers. Run rel3 carries the change.

Time-of-day read
----------------

The worst setup path of rel2's global route ran from the configuration
port's address register to the time-of-day counter's read multiplexer and
back::

    u_config_port.address[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)          0.537   4.705
    _65799_/Y (sg13g2_a22oi_1)                                         0.734   7.018
    _65800_/Y (sg13g2_nand2_2)                                         4.611  12.010
    u_config_port.response[18]$_DFFE_PN0P_/D                                  13.850
    slack (VIOLATED)                                                          -1.649

The counter sits north of the receive quad, and the port at the south-east
corner. The counter now loads its read data into a register of its own in
the access cycle, and the response word takes it from there one cycle later,
so the timing at the ports is unchanged (commit e54e6a5). The bench passes
on it.

Result
------

Run rel3 (commit 605cad5: both changes and an antenna repair to 80% of the
ratio after global routing) against rel2, the flow's own figures:

========================== ============ ============
Stage                      rel2         rel3
========================== ============ ============
Tree, setup WNS            -1.43 ns     -1.08 ns
Tree, hold buffers         1,541        1,781
Global route, WNS          -1.60 ns     -0.43 ns
Global route, TNS          -13.2 ns     -10.5 ns
Global route, hold         -0.40 ns     met
Sign-off, func setup       -1.36 ns     -1.61 ns
Sign-off, setup endpoints  218          244
Sign-off, func hold, fast  -0.25 ns     -0.26 ns
Sign-off, scan modes       met          hold -0.013 ns
Sign-off, port skew        0.539 ns     0.794 ns
Sign-off, clock-pin slew   264 ps       731 ps
Shift spread, slow         \-           0.924 ns
Hold buffers, final        \-           3,286 (4.00%)
========================== ============ ============

Both were judged by sign-off without the DRC deck (rel2 also without the
bench and the logic checks, which rel3 passed). The gain at global routing
did not carry through detailed routing. rel3's worst setup path now runs
from the BIST sequencer to receive bank 3's BIST data input, through a
buf_1 driving 454 fF (2.85 ns of slew). Sign-off's report shows only the
worst paths, all through that net, so the other 243 endpoints were not read
one by one. Its 215 slew and 149 capacitance misses at slow (rel2: 203 and
113) are small drivers on long nets, whose extracted load the global-route
repair underestimates, so the repair on the routed database is the next
step for them. The worst
clock-pin slew of rel3, 731 ps at u_tx_counters.slot_wdata[1], has the
same cause in the register tree: the trunk net clknet_5_6_0 of group 1 is
driven from (1,445.8, 1,453.5) um, north of transmit bank 3's row, and its
two flops and five leaf buffers lie south of that row, between y 1,038 and
1,182 um. The worse port skew has the same cause: lane 2's time_hold[22]
sits on a leaf at (1,076.2, 933.7) um whose input net, clknet_5_4_0, is
driven from (1,433.8, 1,466.6) um, north of transmit bank 3's row. Keeping
each trunk net of the register trees on one side of a macro row is the next
change to the tree. The SRAM clock pins themselves
no longer appear among sign-off's clock misses.

rel3's sign-off (``signoff run --only`` every group but drc and record, 10
threads), the open lines::

    SIGNOFF PARTIAL oam (not signed off): 25 passed; open: slack, clocks, electrical;
      not run: drc, record
    fail setup/func/slow_1p08V_125C: -1.6123 ns, u_mbist_sequencer.state[0]$_DFFE_PN0P_/Q to
      u_rx_counters.bank[3].u_bank.u_sram.u_macro/B_BIST_DIN[15]; 244 of 23127 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.26337 ns, u_config_port.context_wdata[21]$_DFFE_PN0P_/Q to
      lane[1].u_context_store.u_sram.u_macro/A_DIN[21]; 66 of 23125 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.013243 ns, lane[1].u_lane_tx.u_queue.slot_count[39] to
      lane[0].u_lane_tx.u_patch.window_state[13]/SCD; 3 of 22039 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.79357 ns (at most 0.5); 8 of 2862 port registers over
    fail slew/func/typ_1p20V_25C: 731.49 ps (at most 150), u_tx_counters.slot_wdata[1]$_DFFE_PN0P_/CLK
    fail slew/func/slow_1p08V_125C: 215 pins over; worst u_tx_counters.cfg_rdata[3]$_DFF_PN0_/D 6.089 ns
    fail capacitance/func/slow_1p08V_125C: 149 pins over; worst _50507_/Y 637.8 fF (at most 300)

The own checks on rel3 (``make -k own-checks``): shift simulation, reset
simulation, internal checks, floorplan, utilization (52.4%), hold-buffer
area (4.00%) and TopMetal2 (0 shapes) pass; the shift-clock spread fails on
shift_clk1 at slow (0.924 ns), and the drop at the scan-shift peak fails on
VDD (24.5 mV against 24 mV, 95.9 mW).

A trial that left hold to the global-route repair (setup only after the
tree, trial holdlate) read -1.08 ns of setup there, against rel3's -0.43 ns,
and was stopped during its hold repair.
