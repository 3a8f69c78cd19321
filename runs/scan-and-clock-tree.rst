Scan groups, chains and the clock tree
======================================

Targets: sixteen chains within one flop of each other and at most 700 flops,
four on each shift clock, in four groups of equal flop count formed by
region, and each shift clock's arrivals within 0.8 ns at every corner.

Scan groups by region
---------------------

Until run trial3 the groups were the RTL's: lane *g* on group *g* and the
shared logic on group 3. That gave groups of 2,700, 2,700, 2,700 and 2,569
flops and chains of 640 to 675 flops, and each lane's group spread from the
west zone to its MAC pins.

``flow/scan_chains.tcl`` now forms the groups after global placement. It
splits the scan flops into the west and east halves of equal count and each
half into a south and a north part, keeping a lane stage gate together with
its 128 flops, gives each region the RTL group that it overlaps most, and
moves the rest onto that group's clock. Run scantest (global placement of
commit 8e22817's floorplan with the new script) printed::

    Scan groups: 10669 flops in regions of 2668, 2667, 2667, 2667, 6572 flops moved from their RTL group
    Scan chain  0, group 0:   667 flops in 32 um bands, ...
    Scan chain  3, group 0:   666 flops in 32 um bands, ...
    Scan chain 15, group 3:   666 flops in 45 um bands, ...

================== ========================= =========================
Figure             RTL groups (trial3)       Groups by region
================== ========================= =========================
Group flops        2,700 2,700 2,700 2,569   2,667 2,667 2,668 2,667
Chain flops        640 to 675                666 to 667
Chains checked     16                        16
================== ========================= =========================

The floorplan check (``make check-floorplan``) now also holds the chains
within one flop, at most 700 flops, each chain on its own group's clock,
the groups equal and no chain ending on a synchronizer's first stage. Its
bad copy moves one flop of group 0 onto group 3's clock.

The shift simulation (``scripts/shift_sim.sh``) passed on the netlist of
that placed database: all sixteen chains shifted 2,001 bits each with their
exact lengths, 21,347 bits compared. Its bad copies (two links swapped, one
chain length wrong in the chain file) both failed.

Clock tree
----------

The tree keeps to the kit's fanout limit of 8 (``CTS_CLUSTER_SIZE`` 8,
trunk buffers every 100 um). Run ctstest built it on the regrouped placement
and measured the shift clocks with ``scripts/shift_clock_spread.tcl`` on
placement parasitics at the slow corner::

    shift_clk0: 2667 clock pins, arrivals 5.128 to 5.433 ns after the group gate, spread 0.304 ns (limit 0.8)
    shift_clk1: 2667 clock pins, arrivals 5.067 to 5.480 ns after the group gate, spread 0.413 ns (limit 0.8)
    shift_clk2: 2668 clock pins, arrivals 5.172 to 5.530 ns after the group gate, spread 0.358 ns (limit 0.8)
    shift_clk3: 2686 clock pins, arrivals 4.414 to 5.215 ns after the group gate, spread 0.801 ns (limit 0.8)

The earliest pins of ``shift_clk3`` were all behind lane 2's stage gates.
The tree builder taps a stage gate early to allow for the gate and its own
subtree and overshoots, here by up to 0.38 ns. Its ``-balance_levels``
option changed nothing (the same tree, the same 228 hold buffers). The flow
now delays each early stage gate's clock pin with ``sg13g2_dlygate4sd1_1``
cells, one at a time, until its flops are within 0.15 ns of the rest of
their group (``flow/clock_balance.tcl``). On the same tree nine cells went
in, and ``shift_clk3`` fell to 0.654 ns::

    Stage gate lane\[2\].u_lane_tx.g_data\[11\].u_gate.u_cell: flops at 4.411 ns against 4.788 ns in their group, 4.835 ns after 2 delay cells
    shift_clk3: 2686 clock pins, arrivals 4.561 to 5.215 ns after the group gate, spread 0.654 ns (limit 0.8)

After the tree the flow reads the port budgets again against it and repairs
setup and hold on placement parasitics. In ctstest that left no setup or
hold violation, with 202 repair buffers and 228 hold buffers. On the RTL
groups (run explore, commit 8e22817's placement) the same step needed 1,245
hold buffers, since each lane's clock then spanned the die.

Group gates at their regions' centres (rejected)
------------------------------------------------

The group gates stay in clock control, in the south corridor, so each
group's tree starts with a long trunk to its region. Run gates placed each
gate at the centre of its group's flops before the tree (from (1759, 1159)
um for group 0 to (2019, 595) um for group 3) and built the tree on the
same placement as the main run. After the tree's repair it had setup WNS
-0.64 ns and needed 1,862 hold buffers, against WNS 0 and 317 hold buffers
with the gates left in place, so the idea was dropped.

Global routing
--------------

On run explore's tree the global router kept overflowing in the quads'
spines and the south corridor, all horizontal tiles a track or two over, and
had not converged after 30 extra iterations and a second round (45 minutes).
The placed congestion report showed 449 such tiles. Derating Metal3 to
Metal5 by 15% instead of 30% at global routing (``flow/global_route.tcl``;
placement still spreads against 30%) routed the same database with no
overflow after 8 extra iterations in 93 s::

    Metal1          281002         61228           21.79%             0 /  0 /  0
    Metal2          605749        214071           35.34%             0 /  0 /  0
    Metal3          870354        388714           44.66%             0 /  0 /  0
    Metal4          731599        109020           14.90%             0 /  0 /  0
    Metal5          713065        191670           26.88%             0 /  0 /  0
