Rebuilding the signed-off database (run rel9)
=============================================

Commit b699d19 put the clock ECO's balancing into ``flow/clock_balance.tcl``,
the script that the tree stage of ``make layout`` also runs. From b699d19
to 493e25c, ``make layout`` therefore built the tree of run rel8 and not
that of rel7, and a clean ``make signoff`` would have run the four ECO
passes on a database that no run had built, while the README,
``signoff/pending`` and the hand-off described rel7eco4.

Fix
---

Commit 31a4093 gives each its own script. ``flow/clock_balance.tcl`` is
again as at b6a7ab4, the commit whose ``make layout`` built rel7, and the
ECO's clock pass sources ``flow/eco_clock_balance.tcl``, which is b699d19's
``clock_balance.tcl`` byte for byte; ``flow/eco.tcl`` changes only in that
one ``source`` line. The Makefile runs the flow at 8 threads
(``FLOW_THREADS``), the count that built rel7 and its ECO passes, whatever
``NUM_CORES`` gives the checks.

Commit b531408 adds ``flow/frozen.sha256``, the SHA-256 sums of the 58
files that ``make layout`` and ``make eco`` read (RTL, ``design.json``, the
flow settings and scripts, and the constraints that the flow SDC sources),
and ``make frozen``, which compares them, with ``make ci`` and ``make
signoff`` running it first. A script that the layout and the ECO share
(``plan.tcl``, ``global_route.tcl``, ``layer_rc.tcl``, the flow SDC) can no
longer change without a new manifest, which is a new layout run. The
Makefile itself is outside the manifest, though its ECO rules and thread
count also shape the database.

The manifest's files compared with the two commits that built the
database:

============================== ========================================
Against                        Files that differ
============================== ========================================
b6a7ab4 (``make layout``)      ``eco.tcl`` (the ECO passes added since);
                               ``eco_clock_balance.tcl`` is new
b699d19 (the clock ECO pass)   ``clock_balance.tcl`` (restored);
                               ``eco.tcl`` (one ``source`` line)
============================== ========================================

``make frozen-bad`` changes the tree stage's tolerance from 0.15 to
0.16 ns in a copy, and the check fails there::

    25c25
    < 391a0ab7...  flow/clock_balance.tcl
    ---
    > 45f85a9e...  flow/clock_balance.tcl
    frozen-bad: the check failed on the changed copy, as it must

Run rel9
--------

Run rel9 is ``make signoff NUM_CORES=8`` on a clean clone of 31a4093 with
an empty build folder. ``make layout`` took 88 minutes, detailed routing
67 of them (rel7: 143 minutes on a busier machine). Each stage's database
against rel7's, by the flow's own SHA-1 of the file:

======================== ====================== =========================
Stage                    rel7                   rel9
======================== ====================== =========================
1_synth, 1_2_yosys.v     82afbdfd, 9fb352ff     same
2_floorplan              40b31274               same
3_place                  963a9bf7               same
4_cts                    d09ffa5a               same
5_1_grt                  bd27e630               8b25c936
5_2_route                d64a31f0               same
5_route, 6_final.odb     5010e38e, e7b35982     same
6_final.def, .v, .sdc    96eaf8c7, ...          same
6_final.gds              ebac2e60               7c7c3ef7, dates only
6_final.spef                                    ``*DATE`` line only
======================== ====================== =========================

The global-route database differs in one internal list of the file, 35
entries against 34. Its DEF and every net's route guides, written from
both, are byte for byte the same, and so is the next stage's database. The
GDS files are the same once the dates of the library and structure
records are left out.

The four passes of ``make eco`` then ran on rel9's routed result, in 57
minutes. Each pass's global-route and routed databases (``5_eco_grt.odb``,
``5_route.odb``) are the same files as those of rel7eco to rel7eco4, and
so are the last pass's ``6_final.odb``, DEF, netlist and constraints. Its
GDS is the same as rel7eco4's without the date records, and its SPEF
differs only in the ``*DATE`` line. rel9eco4 is rel7eco4, and its picture is runs/rel7eco4.png.

Sign-off, own checks and hand-off
---------------------------------

``make signoff`` then ran ``signoff run signoff/oam.toml --record -j 8``
on rel9eco4 (86 minutes, the DRC deck 5,180 s of them) and the own checks.
The whole make took 4 hours 4 minutes and exited 0::

    PASS  drc          3 of 3 items passed, 5180 s
    PASS  clocks       50 of 50 items passed, 1334 s
    OPEN  slack        82 of 84 items passed, 587 s
        fail setup/func/slow_1p08V_125C: -0.053234 ns (at least 0),
        u_tod_counter.nanoseconds[2]$_DFF_PN0_/Q to u_tod_counter.seconds[17]$_DFFE_PN0P_/D;
        7 of 23461 endpoints miss, by 0.1516 ns in all
    OPEN  electrical   21 of 37 items passed, 585 s
    SIGNOFF OPEN oam (not signed off): 26 passed; open: slack, electrical;
        not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure equals rel7eco4's: port-register skew 0.443 ns, clock-pin
slew 74 ps, hold +0.030 ns, 23 slew and 23 capacitance pins at slow. The
DRC deck ran its 862 rules with 0 markers, with the SRAMs as the kit's
black boxes and density not checked; it had also passed on rel7eco4's own
GDS in a run of its own (5,030 s at 4 jobs). The lock had nothing to
compare in the clone, which has no lock folder beside it, and passed on
its own in the working checkout. The record check wrote its 16 figures to
``runs/signoff.csv``, which replaces release 1.0's.

The own checks passed: 16 chains and 11,175 flops shift, no control
output unknown after reset, the group clocks and a fault in each of the 11
macros, floorplan and scan, utilization 52.7%, hold buffers 3.58%, shift
clock spread 0.541 ns at slow (shift_clk3), shift drop 10.7 mV on VDD and
10.2 mV on VSS at 1.25 times the peak (estimate), and no TopMetal2. ``make handoff`` (6
minutes) and ``make handoff-check`` (3 minutes) passed on the same
database.

Left open
---------

Setup (-0.053 ns) and the 23 slew and capacitance pins stay in
``signoff/pending``, as before. The manifest leaves out the Makefile,
whose ECO rules and thread count also shape the database, so a change
there is not caught by ``make frozen``. That the placer and router give
other results at another thread count was not tried; the flow is pinned
at 8 threads so that the question does not arise.
