Sign-off of run lanes3 with the scan-port budgets by group
==========================================================

``signoff run signoff/oam.toml --record -j 12`` (signoff 1.6d) judged the
routed layout of run lanes3 (flow of commit 580c211, RTL frozen at 0149c52)
with the constraints of commit 4c95133, in which each port is budgeted in the
scan modes against the groups of the flops that it reaches. The layout is
the one of runs/routing.rst; only the scan-mode constraints changed.

Verdicts
--------

============ ====== =======================================================
Group        Result Misses
============ ====== =======================================================
lock, design PASS
bench        PASS   16 runs on the RTL
coverage     PASS
mutants      PASS   the five survivors listed in the verification plan
gatesim      OPEN   testmode on the final netlist (expects the RTL's groups)
size         PASS
structure    PASS   six constant outputs, listed
equiv        PASS   compared with scan_en and scan_mode low
rtl          OPEN   3 outputs, 1,106 registers and 6 macro inputs differ
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      OPEN   one VDD-VSS short on Metal5 at (47.1, 22.68) um
antenna      PASS
parasitics   PASS
corners      PASS
power        PASS
ir           PASS
slack        OPEN   see below
clocks       OPEN   port skew 0.593 ns, clock-pin slew 405 ps at typical
electrical   OPEN   664 slew, 322 capacitance and 9 fanout misses at slow
sdc          OPEN   scan_phase's 16 ns budget (listed)
constrained  PASS
exceptions   PASS
lvs          OPEN   the same short
record       FAIL   the pending row for the missing record, now removed
drc          OPEN   10,528 TV1.b, 1,222 TV1.a, 255 M5.b (the grid's stacks)
============ ====== =======================================================

Worst paths by mode
-------------------

Setup at the slow corner and hold at the fast one, worst path of each
clock group that misses:

======= ====== ============ ========= ==================================================
Mode    Check  Group        Slack ns  Path
======= ====== ============ ========= ==================================================
func    setup  core_clk     -6.875    u_tx_counters.slot_index[3] to
                                      u_config_port.response[29]
func    recov. core_clk     -0.806    group[0] core reset synchronizer to
                                      lane[0].u_lane_tx.data_next[461]
func    hold   core_clk     -0.435    u_config_port.context_wdata[12] to the lane 2
                                      context SRAM's A_DIN[12]
shift   setup  shift_clk3   -2.668    u_tx_counters.bank[0] res_count[18] to
                                      u_config_port.response[18]
shift   setup  shift_clk0   -0.403    u_tx_counters.bank[0] stage2_write to
                                      bank[3] res_count[9]
shift   hold   shift_clk3   -0.374    up_rx_data[2] to lane[0].u_lane_rx.input_data[2]
capture \-     \-           \-        the same paths and figures as shift
bist    \-     \-           \-        the same paths and figures as func
======= ====== ============ ========= ==================================================

The functional setup path runs through a mux4_1 and an a21oi_1 that drives
532 fF, 5.6 ns of the path at slow (runs/routed-repair.rst gives the cause).
At typical the same path misses by 0.17 ns and nothing else does.

In the scan modes, setup and recovery from the ports now pass: port setup
went from -13.1 ns to +1.01 ns at slow, and recovery from -2.67 ns to a
pass with core_rst_n bounded by the 40 ns shift period. The remaining
setup misses are paths inside the core that launch on one group and capture
on the next, 10 ns later: the counter banks' result registers into the
configuration port's response, 12 endpoints. The hold misses come from
``up_rx_data`` into lane 0's input registers, whose clock passes a stage
gate and arrives about 0.7 ns after the mean arrival that the budget takes
as reference, with only an input buffer on the data side (104 endpoints at
fast). Both were hidden while each port sat on a clock 10 ns or more away.

DRC and record
--------------

The DRC check took 8,701 s, most of it in the part of the deck with the
latch-up rules (LU.c, LU.c1), which ran on its own for the last 50 minutes.
All its markers are in the back-end part, where the rails' via stacks to
TopMetal1 meet the Metal5 grid (runs/routed-repair.rst): 10,528 TV1.b,
1,222 TV1.a and 255 M5.b. The SRAMs are black boxes to the deck, and sign-off
notes that density was not checked. The run wrote its 16 figures to
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL only through the record
check, which found that the pending row for the missing record no longer
failed; the row is removed, and every other miss is on the pending list.
