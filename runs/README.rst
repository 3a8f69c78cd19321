Runs
====

One row a run that decided something. Up to the CI rehearsal, slack is at
the slow corner (1.08 V, 125 C) in the flow's constraints, with ideal clocks
and placement parasitics, and overflow is the global-route estimate at
placement. Later rows give the flow's own figures at the stage named, with
propagated clocks and that stage's parasitics (hold at the fast corner, with
the flow's 0.05 ns margin for f3cd1d7). The GDS row gives sign-off's slack
(functional mode, extracted parasitics, worst corner) and sign-off's cell
area, and the routed-repair row the flow's own slack on its nominal
extraction of the result. The next row is the placed CI rehearsal of commit
dd984da, the first with the fitted layer capacitances, and the row after it
that clone taken on through the tree and global routing with its repair
(7 threads, 42 minutes for the global-route step), then through detailed
routing (12 threads, 76 minutes), with the flow's own slack on its nominal
extraction. Area is the
standard-cell area from synthesis up to the CI rehearsal (the macros add
1.354 mm2).

================== ========== ========= ============ ========= ======== ===== ==========
Run                Stage      WNS (ns)  TNS (ns)     Hold (ns) Overflow DRC   Area (mm2)
================== ========== ========= ============ ========= ======== ===== ==========
synthesis-lanes    synthesis  \-        \-           \-        \-       \-    0.89 / 1.54
lanes3 (first)     placement  -7.21     -39,311      -0.52     1        \-    0.89
trial1             placement  -2.00     -2,191       -0.50     101      \-    0.91
trial2             placement  -0.07     -0.70        -0.54     506      \-    0.91
ci-a7adc48         placement  -1.36     -497         -0.54     471      \-    0.91
trial3             placement  -0.07     -0.70        -0.54     506      \-    0.91
ci rehearsal       placement  -0.07     -0.70        -0.54     \-       \-    0.91
explore            global rte 0.00      0.00         0.00      not conv \-    \-
scantest           global pl  \-        \-           \-        \-       \-    \-
ctstest            tree       0.00      0.00         0.00      \-       \-    \-
gates              tree       -0.64     -11.97       0.00      \-       \-    \-
lanes3 (f3cd1d7)   det. route -0.18     -0.2         -0.40     0        0     \-
lanes3 (580c211)   GDS        -6.87     -530.7       -0.52     0        13227 1.32
lanes3eco          rt. repair -6.03     -481.9       -0.03     0        \-    \-
ci dd984da         placement  -0.62     -75.4        -0.53     \-       \-    \-
ci dd984da, on     global rte -0.26     -0.4         -0.54     0        \-    \-
ci dd984da, on     det. route -7.00     -187.2       -0.12     0        0     \-
grab               global rte -6.02     -307.6       \-        0        \-    \-
lanes3b            tree       -0.73     -23.5        \-        \-       \-    \-
lanes3b            global rte -1.30     -142.9       -0.32     0        \-    \-
lanes3b            det. route \-        \-           \-        \-       0     \-
macroclk           global rte -1.34     -65.5        -0.995    \-       \-    \-
gatemove           tree       -1.49     -43.5        \-        \-       \-    \-
rel1               placement  -0.70     -6.3         \-        \-       \-    1.01
rel1               tree       -1.56     -15.3        0.05      \-       \-    \-
rel1               global rte -0.94     -21.4        -1.91     0        \-    \-
rel1               GDS        -3.16     -350.2       -0.16     0        0     1.36
rel1b              global rte -0.51     -11.8        -0.49     0        \-    \-
rel1b              GDS        -2.05     -116.3       -0.31     0        \-    \-
outline            placement  -0.21     -0.2         \-        \-       \-    1.01
rel2               tree       -1.43     -46.4        0.05      \-       \-    \-
rel2               global rte -1.60     -13.2        -0.40     0        \-    \-
rel2               GDS        -1.36     -57.2        -0.28     0        \-    1.34
rel2eco            rt. repair +0.05     0.0          0.05      \-       \-    \-
rel2 tree, no rep  global rte -3.72     -843.3       -1.28     0        \-    \-
macroclust         global rte -9.72     -1,098.0     -1.13     0        \-    \-
holdlate           global rte -1.08     -79.3        \-        0        \-    \-
rel3               tree       -1.08     -2.3         0.05      \-       \-    \-
rel3               global rte -0.43     -10.5        0.05      0        \-    \-
rel3               GDS        -1.61     -101.1       -0.45     0        \-    1.35
rel3eco            GDS        -2.28     -364.1       -0.015    \-       \-    1.36
rel4               tree       -0.75     -67.4        0.05      \-       \-    \-
rel4               global rte -0.31     -3.0         -0.12     0        \-    \-
rel4               GDS        -2.54     -46.8        -0.031    0        0     \-
rel5               tree       -0.75     -2.0         0.05      \-       \-    \-
rel5               global rte -0.97     -27.0        -0.05     0        \-    \-
rel5               rt. repair -0.15     \-           -0.02     0        \-    \-
rel5               GDS        -0.64     -28.2        -0.076    0        \-    1.34
rel5eco            GDS        -1.35     -24.3        +0.031    \-       \-    \-
rel6               tree       -0.30     -1.1         0.05      \-       \-    \-
rel6               global rte -0.09     -0.3         0.05      0        \-    \-
rel6               rt. repair -0.02     \-           +0.048    0        0     \-
rel6               GDS        -0.40     -5.6         -0.185    0        \-    \-
rel7               tree       -0.19     -0.5         0.05      \-       \-    \-
rel7               global rte 0.00      0.0          0.05      0        \-    \-
rel7               rt. repair -0.24     \-           +0.050    0        0     \-
rel7               GDS        -0.39     -2.7         -0.053    0        \-    1.36
rel7eco2           GDS        -0.15     -0.85        +0.027    \-       \-    1.37
rel7eco3           GDS        -0.07     -0.21        +0.027    \-       \-    1.37
rel7eco4           GDS        -0.05     -0.15        +0.030    \-       0     1.37
rel7eco5           GDS        -0.17     -0.68        +0.052    \-       \-    \-
rel8               tree       -0.19     -0.2         0.05      \-       \-    \-
rel8               global rte -0.12     -0.8         0.05      0        \-    \-
rel8               GDS        -0.24     -0.78        -0.035    0        \-    \-
rel9               GDS        -0.39     -2.7         -0.053    0        \-    1.36
rel9eco4           GDS        -0.05     -0.15        +0.030    \-       0     1.37
================== ========== ========= ============ ========= ======== ===== ==========

The row ci rehearsal is ``bash .ci/run`` on a clean clone of the commit that
points the README at trial3, with an empty HOME. It passed in about 25 minutes and
reproduced trial3's placed timing.

Hold is not repaired before the clock tree, so the hold column of the
placement rows only shows what the tree step will face.

The floorplan and scan check (``make check-floorplan``, also in CI) read on
the CI rehearsal's placed database: utilization over the L 51.9% at the
floorplan stage (target 52 +/- 2), notch, 11 macros, 2,144 pins and no
TopMetal2 checked, 16 chains of 640 to 675 flops. ``make check-floorplan-bad``
turns one macro to R90 and names TopMetal2 as the top routing layer in a copy
of the settings, and the check reported 4 violations there, as it must.

Run grab routed the tree database of commit fc5519b's RTL twice, with and
without the macro regions, without repair (runs/global-route-macros.rst).
Run lanes3b is the layout of the RTL and flow of commit 93f8960, with the
flow's own figures at each stage (12 threads, 14 for detailed routing); its
hold figure is after the global-route repair, and its databases were lost
with the machine before the finish stage. Trials macroclk (SRAM clock pins
on the register tree) and gatemove (group clock gates beside the phase
counter) started from lanes3b's placement and from the placement of commit
83bba33; macroclk's hold figure is before the global-route repair, and both
were stopped (runs/global-route-macros.rst, runs/closure.rst).

Run rel1 is release 1.0: ``make signoff`` on a clean clone with an empty
build folder, the layout of commit cd47f5d signed off at commit 8475da4 (12
threads for the flow, 8 for sign-off); its GDS row gives sign-off's figures
(functional mode, worst corner) and the standard-cell area without fill,
decap and diodes; its record is ``runs/signoff.csv``.
Run rel1b took rel1's tree database through routing with the clock nets on
Metal3 to Metal5 (commit 3ef217a, 6 threads) and was judged by sign-off
without the DRC deck, the bench and the logic checks. Run outline placed
rel1's synthesis with the die held at the frozen outline (commit 1443e83,
2 threads). Their placement area is the standard-cell area at the
floorplan stage (runs/closure.rst).

Run rel2 is the layout of commit d739d1f (the frozen outline and the clock
nets on Metal3 to Metal5), 8 threads; its tree and global-route rows give
the flow's repair figures, and its GDS row sign-off's figures without the
DRC deck, the bench and the logic checks. Row rel2eco is flow/eco.tcl's
estimate after its repair on rel2's routed database, whose detailed routing
was stopped (runs/routed-repair.rst). Rows rel2 tree, no rep and
macroclust took rel2's placement through global routing without repair,
with rel2's tree and with the SRAM clock pins in clusters of their own.
Trial holdlate left hold to the global-route repair and was stopped in it;
its row is after the setup repair. Run rel3 is the layout of commit 605cad5
(the time-of-day read register and the SRAM clock clusters), 7 threads,
judged by sign-off without the DRC deck (10 threads) and by the own checks
(runs/macro-clock.rst); its GDS row gives sign-off's figures and cell area.
Run rel3eco is flow/eco.tcl and flow/eco_route.tcl on rel3's routed
database, rerouted at 10 threads and judged by sign-off without the DRC
deck and the RTL-level groups (runs/routed-repair.rst).

The DRC count of the row lanes3 (580c211) is the finished part of the sign-off deck (two
parts were stopped unfinished); its TNS is the setup TNS of the functional
mode at the slow corner.

Records:

- synthesis-lanes.rst: three against four lanes, and the choice of three.
- placement-trials.rst: from the first placed run to trial2, the causes of
  the worst paths and their fixes.
- scan-and-clock-tree.rst: scan groups by region, balanced chains, the
  stage-gate balancing of the tree, and the global-routing derating.
- power-grid.rst: the VSS step beside the notch and the strap pitch.
- routing.rst: global and detailed routing of lanes3 and its first sign-off.
- signoff.rst: the sign-off of lanes3 with the scan-port budgets by group,
  and the worst paths of each mode.
- routed-repair.rst: the cause of the slow-corner misses, the repair on the
  routed database (lanes3eco) and the power-grid repair.
- global-route-macros.rst: the tracks over the SRAMs at global route (grab),
  global-route against routed length of every net (lanes3b), and the SRAM
  clock pins on the register tree (macroclk).
- closure.rst: the sign-off misses of lanes3 by class, their causes and
  fixes, and the figures of the release run.
- macro-clock.rst: the SRAM clock leaves round the macro rows and the
  time-of-day read (rel2, macroclust, rel3).
- shift-ir-count.rst: the shift drop check counting every cell's current
  twice, and its fix.
- routed-eco.rst: the incremental repair on the routed database and its
  first result on rel5.
- cross-die-registers.rst: register stages on the cross-die control paths,
  and run rel6.
- time-of-day-carry.rst: the time-of-day adder's two-second carry, the
  timing of mbist_en, and run rel7.
- clock-balance.rst: the late stage gates and the registers on trunk
  nets of rel7's tree, the clock ECO pass (rel7eco4, rel7eco5), and the
  same balancing in the tree stage (rel8).
- frozen-rebuild.rst: the tree stage and the clock ECO pass given a
  script each, the frozen inputs, and the clean rebuild of rel7 and
  rel7eco4 (rel9).

Run rel4 is the layout of commit b317e9c (the BIST bus registered beside
each macro, and the clock bands) from an empty build folder, 8 threads; its
GDS row gives its full sign-off (every group, DRC included, 8 threads) and
counts only the DRC deck's front-end, back-end and well rules, since its
extra rules had not finished. Run rel5 is the layout of commit c30add1 (a
buffer beside each clock gate with a far branch, and the repair on fresh
global routes), 7 threads; its rt. repair row is that repair's own figure in
the detailed-route session, and its GDS row sign-off's figures without the
DRC deck and the RTL-level groups, with TNS as sign-off's sum of the missing
endpoints' slack (runs/clock-bands.rst, runs/fresh-route.rst).

Run rel5eco is ``make eco`` on rel5's routed database, routed incrementally
(6 threads), with sign-off's figures from the slack, electrical, clocks,
routing, antenna, placement, parasitics and corners groups only
(runs/routed-eco.rst). Run rel6 is the layout of commit 93fc8bb (the
cross-die register stages and a 0.3 ns setup margin in the fresh-route
repair), 8 threads on a shared machine; its rows give the flow's own
figures, its rt. repair row the hook's line before detailed routing and
the router's final marker count, and its GDS row sign-off's parasitics,
slack, electrical, clocks and antenna groups (runs/cross-die-registers.rst).

Run rel7 is the layout of commit b6a7ab4 (the time-of-day adder's
two-second carry and 0.30 ns of hold uncertainty on the memory clock pins
in the flow), 8 threads; its rows read as rel6's, its GDS row gives
sign-off's worst hold including the output ports and its area sign-off's
cell area, from every group but the DRC deck, the record, coverage and
mutants (runs/time-of-day-carry.rst).
Runs rel7eco2 and rel7eco3 are the second and third passes of ``make eco``
on rel7's routed database, each sizing only, with sign-off's figures from
every group but the DRC deck, the record, coverage and mutants
(runs/routed-eco.rst).
Run rel7eco4 is the fourth pass of ``make eco`` on rel7eco3, which
balances the clock tree again on the routed wires (commit b699d19, 8
threads), with sign-off's figures from every group but the DRC deck, the
record, coverage and mutants. Run rel7eco5 was a fifth, sizing-only pass
on it, judged by sign-off's functional-mode timing only and dropped, since
it lost 0.11 ns of setup. Run rel8 took rel7's placement through the tree
stage of commit b699d19 and the layout flow after it (8 threads); its tree
and global-route rows give the flow's own figures, and its GDS row
sign-off's slack, clocks, electrical, antenna and routing groups on the
flow's routed result, without ECO passes (runs/clock-balance.rst).
The DRC column of rel7eco4 is sign-off's DRC deck, run on its own on
that GDS (862 rules, 0 markers). Run rel9 is ``make signoff`` on a clean
clone of commit 31a4093 (8 threads): its layout and its four ECO passes
gave the databases of rel7 and rel7eco4 byte for byte, so its rows repeat
theirs (runs/frozen-rebuild.rst).

