# Whitstable-OAM

Whitstable-OAM is the frame loss and delay stamping engine of a carrier
Ethernet access switch. It counts every frame per MEP and priority in both
directions, writes the transmit count or the time of day into outgoing
Y.1731 LMM, LMR, DMM and DMR frames with their FCS patched, and reports the
receive count and time of day of incoming ones to the queue manager. It is
one flat block in IHP SG13G2 at 115 MHz with three stamping lanes, eight
counter-bank SRAMs and three context SRAMs.

![Routed layout](runs/routed.png)

The picture is the routed, filled block of run lanes3 (runs/routing.rst).

## Targets and results

Figures come from run lanes3: the layout flow of commit 580c211 on the RTL
frozen at commit 0149c52, judged by `signoff run signoff/oam.toml --record`
(signoff 1.6d) with the constraints of commit 4c95133 (runs/signoff.rst),
and by the project's own checks on the same layout (runs/routing.rst). The
block is routed and streamed, and it is not signed off. The run finished
every check in 2 hours 25 minutes and wrote `runs/signoff.csv`. Its verdict
was SIGNOFF FAIL only because the pending row for the missing record no
longer failed, and that row is now removed; every other miss is on the
pending list.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.695 ns (115 MHz) | WNS -6.87 ns in func (560 endpoints), -0.17 ns at typical; recovery -0.81 ns (open) | signoff, slack |
| Hold | no violation | WNS -0.52 ns at slow and -0.43 ns at fast in func (126 endpoints at fast; open) | signoff, slack |
| Scan modes | shift and capture closed | ports and recovery pass; setup -2.67 ns on 12 core paths between groups, hold -0.37 ns on `up_rx_data` (open) | signoff, slack |
| Lane latency | the same for every frame, at most 14 cycles | 12 cycles, spread 0 | signoff, bench |
| Lane throughput | one beat a cycle | 1.000 beats a cycle | bench workload run |
| Flops | at most 11,200 (16 chains of 700) | 10,669 in 16 chains of 666 and 667, 4 on `test_clk` | `make check-floorplan` |
| Shift simulation | every chain shifts | 16 chains, 21,347 bits, and a test reset stops all of them | `make shift-sim` |
| Instances | about 30,000 (ceiling 60,000) | within the ceiling | signoff, size |
| Utilization at RTL freeze | 52% over the L | 51.9% at the floorplan, 59.4% routed | `make check-utilization` |
| Static IR drop, functional | 1.6% (19 mV) a rail at the workload | 1.19% (14.3 mV) on VSS and 1.10% (13.3 mV) on VDD at 165.8 mW | signoff, ir (estimate: typical-only SRAM power) |
| Static IR drop, shift | 24 mV a rail at 1.25 times the shift peak | 17.2 mV VDD, 18.8 mV VSS at 113 mW | `make check-ir-shift` |
| Hold buffers | under 8% of cell area | 5.15% | `make check-hold-area` |
| Shift clock arrivals | within 0.8 ns | 0.75 ns at fast, 1.13 ns at slow for shift_clk3 (open) | `make check-shift-spread` |
| Routing, antennas, LVS | clean | 0 router markers and antennas; one VDD-VSS short on Metal5 (open) | signoff, routing, antenna, lvs |
| DRC | clean, no waiver | 10,528 TV1.b, 1,222 TV1.a and 255 M5.b markers where the rails' via stacks meet the Metal5 straps; every other rule clean (open) | signoff, drc |
| TopMetal2 | none in the block | 0 shapes | `make check-tm2` |
| Mutants | 26 of 30 and 14 of 20 | passed, five survivors listed in the verification plan | signoff, mutants |
| Coverage | 90% of lines and branches | passed (in CI) | signoff, coverage |

## Status

Closed: the specification and interface, the design review, the Murphi
models, the Python reference model, the RTL (frozen at commit 0149c52), the
self-checking bench with coverage and mutants in CI, the mode constraints
(the scan-mode port budgets follow the groups of the flops that each port
reaches), the layout flow from synthesis to GDS with scan groups formed by
region and chains balanced within one flop, and the project's own checks,
each seen to fail on a bad input. In the sign-off of run lanes3, signoff
passed lock, design, bench, coverage, mutants, size, structure, equivalence
with the synthesized netlist, crossings, placement, macros, grid, antennas,
parasitics, corners, constraints, exceptions, power and the functional IR
drop.

Open, each listed in `signoff/pending` with its figure:

- Timing and electrical limits. Nets routed round the SRAM rows carry about
  twice the capacitance that the flow's repair planned for, since the
  platform's layer capacitances are half of sign-off's extraction on
  Metal5. Small drivers on them miss setup at the slow corner and break the
  slew and capacitance limits; the context SRAM inputs miss hold. The flow
  now reads layer capacitances fitted to that extraction
  (`flow/layer_rc.tcl`). A trial of them through detailed routing cut the
  flow's own TNS from -283 to -187 ns but not the worst path (-7.00 ns),
  so the cause is not only the wire load. A repair on the
  routed database (`make eco`, run lanes3eco) made setup worse and is not
  part of `make layout` (runs/routed-repair.rst).
- In the scan modes, 12 core paths that launch on one group and capture on
  the next miss setup, and `up_rx_data` misses hold into lane 0's input
  registers behind a stage gate.
- One VDD-VSS short on Metal5, which also fails LVS, and the TopVia1 and
  Metal5 spacing markers where the rails' via stacks meet the Metal5
  straps. The flow now centres each strap on a rail of its own net and
  repairs the overlapping stacks (`flow/grid_repair.tcl`); the trial
  routed with it, but no DRC has run on it yet.
- Clock-pin slew and port-register skew, clock buffers at fanout 16 on
  stage-gate trees, and shift_clk3's arrival spread at the slow and typical
  corners.
- The bench's testmode run, which expects the RTL's groups, on the final
  netlist; and the RTL comparison, whose differences rest on registers that
  it could not match.
- `scan_phase` cannot meet 16 ns of the 40 ns shift period that the limits
  give every port in the scan modes. It is timed at the south edge's
  4.35 ns against `test_clk` instead and stays listed.

## Using the repository

The tools come from the machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
OpenROAD and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi
models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement, with placed timing and a picture |
| `make layout` | The whole layout flow to the routed, filled and streamed block (`6_final.odb`, `6_final.gds`), with a picture |
| `make eco` | A repair of the routed block on its extracted parasitics, as its own flow variant (not part of `make layout`) |
| `make signoff` | `make layout`, then `signoff run signoff/oam.toml` and every own check below; fails if an own check fails |
| `make own-checks` | The own checks on the final layout: shift simulation, four-state reset simulation, floorplan and scan, utilization, hold-buffer area, shift-clock spread, drop at the scan-shift peak, TopMetal2 spacing |
| `make own-checks-bad` | Each own check on a damaged copy, where it must fail |
| `make model` | The Murphi models of the counter bank (outside CI, about five minutes) |
| `make test-model` | The reference model's unit tests |
| `make reset-x` | The four-state reset simulation in Icarus |

Documents are in `doc/`: the specification, the interface (ports,
registers and formats), the design review and the verification plan. Run
records are in `runs/`.
