# Whitstable-OAM

Whitstable-OAM is the frame loss and delay stamping engine of a carrier
Ethernet access switch. It counts every frame per MEP and priority in both
directions, writes the transmit count or the time of day into outgoing
Y.1731 LMM, LMR, DMM and DMR frames with their FCS patched, and reports the
receive count and time of day of incoming ones to the queue manager. It is
one flat block in IHP SG13G2 at 115 MHz with three stamping lanes, eight
counter-bank SRAMs and three context SRAMs.

![Routed layout of run rel7](runs/rel7.png)

The picture is the routed, filled block of run rel7 (commit b6a7ab4).

## Release 1.0

Release 1.0 is commit 8475da4. Run rel1 built it with `make signoff` on a
clean clone with an empty build folder: the layout flow (commit cd47f5d's
RTL, flow and constraints, which 8475da4 keeps), then `signoff run
signoff/oam.toml --record -j 8` (signoff 1.6d), then the project's own
checks. Its record is `runs/signoff.csv`. The block is routed, streamed and
DRC- and LVS-clean, and it is **not signed off**. The verdict was SIGNOFF
FAIL: 20 checks passed; gatesim, rtl, routing, drc and lvs failed only on
their pending rows, under which nothing failed any more (those rows are
removed); the die-area goal failed (5,400,130 um2 against 5,356,000); slack,
clocks and electrical stayed open. The sign-off took 2 hours 58 minutes, most
of it the DRC deck.
runs/closure.rst gives each miss, its cause and what changed since.

## Latest layout

Run rel7 is the layout of commit b6a7ab4, every stage from synthesis on (8
threads, 2 h 23 min): the time-of-day adder carries two seconds where a
step makes the sum reach 2 x 10^9 ns, and the flow holds the memory inputs
to 0.30 ns of hold uncertainty (runs/time-of-day-carry.rst). Sign-off ran
every group but the DRC deck, the record, coverage and mutants (`signoff
run --only`, at commit a66bc64, whose design files are rel7's); coverage
and mutants passed in the CI rehearsal of a66bc64. 22 checks passed, among
them the bench, the gate-level bench, equivalence, the RTL comparison,
crossings, routing, antennas, LVS, the functional drop, constraints and
exceptions, and both scan modes met timing. The functional and BIST modes
now time `mbist_en` at its 4.35 ns budget (setup +0.397 ns, hold
+0.408 ns), and the hand-off timing models carry its setup and hold arcs.
Slack, clocks and electrical stay open. The table's rows name the run that
gave each figure.

## Targets and results

| Target | Required | Measured (run rel7 unless another run is named) | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.695 ns (115 MHz) | setup WNS -0.390 ns in func and BIST (19 endpoints, 2.65 ns in all), worst from lane 0's context read strobe to its context macro, then the time-of-day adder (-0.274 ns) and the FCS patch (-0.271 ns); recovery passes (open). rel6: -0.404 ns (51 endpoints); rel5: -0.64 ns (160) | signoff, slack |
| Hold | no violation | -0.018 ns at fast on 3 endpoints in lane 1's stage data (open). rel6: -0.185 ns at fast (97 endpoints), led by the memories' data inputs | signoff, slack |
| Scan modes | shift and capture closed | setup and hold pass in shift and capture | signoff, slack |
| Port budgets | west 3.9, east 3.5, notch 3.1, south 4.35 ns | lane 2's `cl_tx_data` outputs miss their hold budget by up to 0.053 ns at fast (18 ports, open); `mbist_en` setup +0.397 ns, hold +0.408 ns | signoff, slack |
| Lane latency | the same for every frame, at most 14 cycles | 12 cycles, spread 0 | signoff, bench |
| Lane throughput | one beat a cycle | 1.000 beats a cycle | signoff, bench (workload run) |
| Flops | at most 11,200 (16 chains of 700) | 11,179, of which 11,175 in 16 chains of at most 699 and 4 on `test_clk` | `make shift-sim` |
| Shift simulation | every chain shifts | 16 chains shift, 22,377 bits compared, and a test reset stops all of them | `make shift-sim` |
| Instances | about 30,000 | 47,444 cells after synthesis, at three lanes, the fewest that the requirements accept. The planned size is corrected to about 58,000 instances, since the per-lane FCS advance and the 128-bit delay lines are larger than the plan estimated (doc/specification.rst, Lane count); the size check passed | signoff, size |
| Utilization at RTL freeze | 52% over the L | 52.7% at the floorplan | `make check-utilization` |
| Die | the outline frozen with the RTL, at most 5,356,000 um2 | 2,927.52 by 1,829.52 um, 5,355,956 um2; the goals group passed | signoff, goals |
| Static IR drop, functional | 1.6% (19 mV) a rail at the workload | 1.14% (13.7 mV) on VDD at 166.7 mW | signoff, ir (estimate: typical-only SRAM power) |
| Static IR drop, shift | 24 mV a rail at 1.25 times the shift peak | 10.6 mV on VDD and 10.1 mV on VSS at 1.25 times 95.7 mW | `make check-ir-shift` (estimate) |
| Hold buffers | under 8% of cell area | 3.44% (2,854 hold buffers) | `make check-hold-area` |
| Shift clock arrivals | within 0.8 ns | 0.676 ns at slow (shift_clk1), within 0.8 ns at every corner | `make check-shift-spread` |
| Clock tree | port-register skew 0.5 ns, clock-pin slew 150 ps | port-register skew 0.565 ns at slow (256 of 2,882 port registers, lane 0's `out_data` late), clock-pin slew 255 ps at typical on one pin (lane 0's stamp queue) (open). rel5: 0.507 ns and 111 ps | signoff, clocks |
| Slew, capacitance | the kit's limits | 99 and 106 pins at slow (open). rel6: 89 and 87 | signoff, electrical |
| Routing, antennas, LVS | clean | clean. rel6: 4 nets over the antenna ratio | signoff, routing, antenna, lvs |
| DRC | clean, no waiver | rel4 and rel5: 0 markers from the front-end, back-end and well rules, extra rules not finished; rel1: 0 markers, whole deck, no waiver; not run on rel7 | signoff, drc |
| TopMetal2 | none in the block | 0 shapes | `make check-tm2` |
| Gate-level bench, RTL comparison | pass | pass on the synthesized and final netlists; the RTL comparison matches every register | signoff, gatesim, rtl |
| Mutants | 26 of 30 and 14 of 20 | RTL of rel7 (CI rehearsal of a66bc64): 28 of 30 and 16 of 20, survivors 6 and 22, and 90, 97, 98 and 100 in the control draw | signoff, mutants |
| Coverage | 90% of lines and branches | RTL of rel7 (CI rehearsal of a66bc64): passed | signoff, coverage |

## Status

The block is **not signed off**. Closed in rel7 (sign-off without the DRC
deck, the record, coverage and mutants): the bench, the gate-level bench,
equivalence, the RTL comparison, crossings, structure, size, placement,
macros, the power grid, routing, antennas, LVS, parasitics, corners,
constraints, exceptions, power, the functional drop, the die-area goal,
both scan modes, and every own check. Coverage and mutants passed in the
CI rehearsal of the same design files. The DRC deck's front-end, back-end
and well rules found 0 markers on rel5's GDS, whose floorplan and grid
rel7 shares; its extra rules had not finished after more than five hours,
and the deck has not been run on rel7.

Open, each in `signoff/pending` with its figure and cause:

- Setup at the slow corner, -0.390 ns in rel7 on 19 endpoints: lane 0's
  context read strobe to its macro's enables, the time-of-day adder with
  its fourth candidate, the FCS patch's partial sum, and a bank's result
  valid to the lanes' stamp queue.
- Hold: 3 endpoints by up to 0.018 ns at fast, and 18 `cl_tx_data` outputs
  of lane 2 by up to 0.053 ns.
- Port-register skew, 0.565 ns against 0.5 (256 port registers), and one
  clock pin at 255 ps of slew at typical.
- Slew and capacitance, 99 and 106 pins at slow.

## Using the repository

The tools come from the machine: `signoff` (the installed sign-off command,
which the project needs), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, OpenROAD and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT`. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement, with placed timing and a picture |
| `make layout` | The whole layout flow to the routed, filled and streamed block (`6_final.odb`, `6_final.gds`), with a picture |
| `make signoff` | `make layout`, then `signoff run signoff/oam.toml --record` and every own check; fails if any fails |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF abstract, netlists, SPEF and Liberty at each corner, SDC of each mode, chain and phase definitions |
| `make handoff-check` | Holds the views to the layout; `make handoff-check-bad` shows it failing |
| `make own-checks` | The own checks on the final layout: shift simulation, four-state reset simulation, internal gate and BIST-fault checks, floorplan and scan, utilization, hold-buffer area, shift-clock spread, drop at the scan-shift peak, TopMetal2 spacing |
| `make own-checks-bad` | Each own check on a damaged copy, where it must fail |
| `make eco` | A repair of the routed block on its extracted parasitics, routed incrementally as its own flow variant, then a second pass that only resizes, on an extraction of the first pass's wires (variant lanes3eco2; not part of `make layout`, runs/routed-eco.rst) |
| `make model` | The Murphi models of the counter bank (outside CI, about five minutes) |

Documents are in `doc/`: the specification, the interface (ports,
registers and formats), the integration guide, the memory BIST procedure,
the design review and the verification plan. Run records are in `runs/`.
