# Whitstable-OAM

Whitstable-OAM is the frame loss and delay stamping engine of a carrier
Ethernet access switch. It counts every frame per MEP and priority in both
directions, writes the transmit count or the time of day into outgoing
Y.1731 LMM, LMR, DMM and DMR frames with their FCS patched, and reports the
receive count and time of day of incoming ones to the queue manager. It is
one flat block in IHP SG13G2 at 115 MHz with three stamping lanes, eight
counter-bank SRAMs and three context SRAMs.

![Routed layout of run rel7eco4](runs/rel7eco4.png)

The picture is the routed, filled block of run rel7eco4, which `make
layout` and `make eco` build at commit 31a4093 and later.

## Release 1.0

Release 1.0 is commit 8475da4. Run rel1 built it with `make signoff` on a
clean clone with an empty build folder: the layout flow (commit cd47f5d's
RTL, flow and constraints, which 8475da4 keeps), then `signoff run
signoff/oam.toml --record -j 8` (signoff 1.6d), then the project's own
checks. Its record was `runs/signoff.csv` at that commit. The block is routed, streamed and
DRC- and LVS-clean, and it is **not signed off**. The verdict was SIGNOFF
FAIL: 20 checks passed; gatesim, rtl, routing, drc and lvs failed only on
their pending rows, under which nothing failed any more (those rows are
removed); the die-area goal failed (5,400,130 um2 against 5,356,000); slack,
clocks and electrical stayed open. The sign-off took 2 hours 58 minutes, most
of it the DRC deck.
runs/closure.rst gives each miss, its cause and what changed since.

## Latest layout

Run rel7 is the layout of the RTL, flow and constraints of commit b6a7ab4,
every stage from synthesis on (8 threads): the time-of-day adder carries
two seconds where a step makes the sum reach 2 x 10^9 ns, and the flow
holds the memory inputs to 0.30 ns of hold uncertainty
(runs/time-of-day-carry.rst). `make eco` then repairs the routed block on
its extraction in three incremental passes, the last two only resizing
(runs/routed-eco.rst), and a fourth pass balances the clock tree on the
routed wires (runs/clock-balance.rst). That pass, rel7eco4, is the
database that `make signoff`, the own checks and `make handoff` read.

From commit 31a4093 on, `make layout` and `make eco` read the scripts and
settings that built rel7 and rel7eco4. The tree stage keeps its own
balancing (`flow/clock_balance.tcl`), and only the ECO's clock pass runs
the newer one (`flow/eco_clock_balance.tcl`). `flow/frozen.sha256` holds
the sums of the 58 files that the two read, and `make frozen`, which `make
ci` and `make signoff` run first, fails when one of them changes. Run rel9
rebuilt both from a clean clone of 31a4093 with an empty build folder
(`make signoff`): every stage's database, the final DEF, netlist and
constraints of rel7 and of each ECO pass came out byte for byte the same,
and the GDS and SPEF differ only in their dates (runs/frozen-rebuild.rst).
The figures below therefore hold for the database that a clean `make
signoff` builds.

Run rel9's `make signoff` ran every check of `signoff` (1.6d) on the
rebuilt rel7eco4, in 86 minutes at 8 jobs, most of them the DRC deck. The
verdict was SIGNOFF OPEN: 26 checks passed, among them the bench, the
gate-level bench, coverage, mutants, equivalence, the RTL comparison,
crossings, routing, antennas, the DRC deck (862 rules, 0 markers), LVS,
the functional drop, the clock tree, constraints, exceptions and the goals,
and hold and both scan modes are met. Slack (setup, -0.053 ns on 7
endpoints) and electrical are open, each under its pending row. Lock,
frozen, rebuilt, levels, faults and record had nothing to judge: the clone
had no lock folder beside it, the configuration freezes no database and
lists no rebuilt view, hardened block or fault, and the run wrote its
figures to `runs/signoff.csv`. The lock check passed on its own in the
working checkout (`signoff run --only lock`). The
functional and BIST modes time `mbist_en` at its 4.35 ns budget (setup
+0.414 ns, hold +0.404 ns), and the hand-off timing models carry its setup
and hold arcs. The table gives rel9's figures, which are rel7eco4's,
unless a row names another run.

## Targets and results

| Target | Required | Measured (run rel9, that is rel7eco4, unless another run is named) | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.695 ns (115 MHz) | setup WNS -0.053 ns in func and BIST (7 endpoints, 0.15 ns in all): the time-of-day adder (5 endpoints), lane 0's FCS patch (-0.002 ns) and lane 1's patch window (-0.00003 ns); recovery passes (open). rel7eco3: -0.067 ns (7 endpoints); rel7 before the ECO: -0.390 ns (19); rel6: -0.404 ns (51) | signoff, slack |
| Hold | no violation | met, worst +0.030 ns over every mode and corner. rel7 before the ECO: -0.018 ns (3 endpoints); rel6: -0.185 ns (97) | signoff, slack |
| Scan modes | shift and capture closed | setup and hold pass in shift and capture | signoff, slack |
| Port budgets | west 3.9, east 3.5, notch 3.1, south 4.35 ns | met, input and output, setup and hold; `mbist_en` setup +0.414 ns, hold +0.404 ns. rel7 before the ECO: lane 2's `cl_tx_data` missed hold by up to 0.053 ns | signoff, slack |
| Lane latency | the same for every frame, at most 14 cycles | 12 cycles, spread 0 | signoff, bench |
| Lane throughput | one beat a cycle | 1.000 beats a cycle | signoff, bench (workload run) |
| Flops | at most 11,200 (16 chains of 700) | 11,179, of which 11,175 in 16 chains of at most 699 and 4 on `test_clk` | `make shift-sim` |
| Shift simulation | every chain shifts | 16 chains shift, 22,377 bits compared, and a test reset stops all of them | `make shift-sim` |
| Instances | about 30,000 | 47,444 cells after synthesis, at three lanes, the fewest that the requirements accept. The planned size is corrected to about 58,000 instances, since the per-lane FCS advance and the 128-bit delay lines are larger than the plan estimated (doc/specification.rst, Lane count); the size check passed | signoff, size |
| Utilization at RTL freeze | 52% over the L | 52.7% at the floorplan | `make check-utilization` |
| Die | the outline frozen with the RTL, at most 5,356,000 um2 | 2,927.52 by 1,829.52 um, 5,355,956 um2; the goals group passed | signoff, goals |
| Static IR drop, functional | 1.6% (19 mV) a rail at the workload | 1.14% (13.7 mV) on VDD at 167.3 mW | signoff, ir (estimate: typical-only SRAM power) |
| Static IR drop, shift | 24 mV a rail at 1.25 times the shift peak | 10.7 mV on VDD and 10.2 mV on VSS at 1.25 times 96.1 mW | `make check-ir-shift` (estimate) |
| Hold buffers | under 8% of cell area | 3.58% (2,980 hold buffers) | `make check-hold-area` |
| Shift clock arrivals | within 0.8 ns | 0.541 ns at slow (shift_clk3), within 0.8 ns at every corner. rel7eco3: 0.680 ns | `make check-shift-spread` |
| Clock tree | port-register skew 0.5 ns, clock-pin slew 150 ps | port-register skew 0.443 ns at slow (lane 1's `u_lane_rx.req_index[1]`, early), clock-pin slew 74 ps at typical; the clocks group passes. rel7eco3: 0.576 ns (256 port registers late) and 264 ps | signoff, clocks |
| Slew, capacitance | the kit's limits | 23 and 23 pins at slow, on first-pass ECO buffers and their diodes (open). rel7 before the ECO: 99 and 106 | signoff, electrical |
| Routing, antennas, LVS | clean | clean. rel6: 4 nets over the antenna ratio | signoff, routing, antenna, lvs |
| DRC | clean, no waiver | 0 markers from the whole deck (862 rules), no waiver; the SRAMs are the kit's black boxes, and density was not checked | signoff, drc |
| TopMetal2 | none in the block | 0 shapes | `make check-tm2` |
| Gate-level bench, RTL comparison | pass | pass on the synthesized and final netlists; the RTL comparison matches every register | signoff, gatesim, rtl |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20, survivors 6 and 22, and 90, 97, 98 and 100 in the control draw | signoff, mutants |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | signoff, coverage |

## Status

The block is **not signed off**. Its figures come from run rel9, `make
signoff` on a clean clone of commit 31a4093. Later commits keep its
frozen inputs, which `make frozen` holds from b531408 on. Closed there: the bench, the
gate-level bench, coverage, mutants, equivalence, the RTL comparison,
crossings, structure, size, placement, macros, the power grid, routing,
antennas, the DRC deck, LVS, parasitics, corners, constraints,
exceptions, power, the functional drop, the clock tree, the goals, hold,
the port budgets, both scan modes, and every own check. `make handoff` and
`make handoff-check` pass on the same database.

Open, each in `signoff/pending` with its figure and cause:

- Setup at the slow corner, -0.053 ns on 7 endpoints: the time-of-day
  adder with its fourth candidate, lane 0's FCS patch (partial sum to
  patch) and lane 1's patch window. The ECO's sizing has nothing left on
  them.
- Slew and capacitance, 23 pins each at slow, on first-pass ECO buffers.

## Using the repository

The tools come from the machine: `signoff` (the installed sign-off command,
which the project needs), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, OpenROAD and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT`. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the frozen inputs, model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement, with placed timing and a picture |
| `make layout` | The whole layout flow to the routed, filled and streamed block (`6_final.odb`, `6_final.gds`), with a picture |
| `make signoff` | `make frozen`, `make layout` and `make eco`, then `signoff run signoff/oam.toml --record` and every own check; fails if any fails |
| `make frozen` | Holds the files that `make layout` and `make eco` read to the sums in `flow/frozen.sha256`; `make frozen-bad` shows it failing, and `make frozen-manifest` writes the sums again for a new layout |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF abstract, netlists, SPEF and Liberty at each corner, SDC of each mode, chain and phase definitions |
| `make handoff-check` | Holds the views to the layout; `make handoff-check-bad` shows it failing |
| `make own-checks` | The own checks on the final layout: shift simulation, four-state reset simulation, internal gate and BIST-fault checks, floorplan and scan, utilization, hold-buffer area, shift-clock spread, drop at the scan-shift peak, TopMetal2 spacing |
| `make own-checks-bad` | Each own check on a damaged copy, where it must fail |
| `make eco` | A repair of the routed block on its extracted parasitics, routed incrementally as its own flow variant, then two passes that only resize and a fourth that balances the clock tree, each on an extraction of the pass before (variants lanes3eco2 to lanes3eco4; not part of `make layout`, runs/routed-eco.rst, runs/clock-balance.rst) |
| `make model` | The Murphi models of the counter bank (outside CI, about five minutes) |

Documents are in `doc/`: the specification, the interface (ports,
registers and formats), the integration guide, the memory BIST procedure,
the design review and the verification plan. Run records are in `runs/`.
