# Whitstable-OAM

Whitstable-OAM is the frame loss and delay stamping engine of a carrier
Ethernet access switch. It counts every frame per MEP and priority in both
directions, writes the transmit count or the time of day into outgoing
Y.1731 LMM, LMR, DMM and DMR frames with their FCS patched, and reports the
receive count and time of day of incoming ones to the queue manager. It is
one flat block in IHP SG13G2 at 115 MHz with three stamping lanes, eight
counter-bank SRAMs and three context SRAMs.

![Routed layout of run rel6](runs/rel6.png)

The picture is the routed, filled block of run rel6 (commit 93fc8bb).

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

Run rel5 is the layout of commit c30add1, every stage from synthesis on (7
threads): the BIST bus registered beside each macro, clock buffers kept on
their own side of the macro rows, a buffer beside each clock gate that
drives a far branch, and a repair on fresh global routes ahead of detailed
routing. Sign-off ran every check but the DRC deck and the RTL-level groups
(`signoff run --only`, not the record), since the RTL is that of run rel4,
whose full sign-off passed the bench, coverage and mutants. 21 checks
passed, among them equivalence, the RTL comparison, the gate-level bench,
crossings, routing, antennas, LVS and the drop check, and both scan modes
met timing. Slack, clocks and electrical stay open. The table gives rel5's figures where
a row names it, and release 1.0's otherwise.

Commit 93fc8bb registers the four single-cycle paths across the die that led
rel5's setup misses (runs/cross-die-registers.rst). Run rel6 is its layout:
the flow's own view after the repair on fresh global routes read setup
-0.020 ns and hold +0.048 ns, and detailed routing ended with 0 markers.
Sign-off of its parasitics, slack, electrical, clocks and antenna groups
read setup -0.404 ns (51 endpoints, 5.56 ns in all, against rel5's 161 and
28.2 ns), none of them on the four registered paths, hold -0.185 ns at fast
(97 endpoints, rel5 -0.076 ns on 7), 89 slew and 87 capacitance pins at
slow, and 4 nets over the antenna ratio. The table's rows name the run
that gave each figure.


## Targets and results

| Target | Required | Measured (release 1.0, run rel1, unless a run is named) | Source |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.695 ns (115 MHz) | rel6: setup WNS -0.404 ns (51 endpoints, 5.56 ns in all), worst from lane 1's context read strobe to its context macro. rel5: setup WNS -0.64 ns in func and BIST (160 endpoints, 28.2 ns in all), worst from the BIST sequencer's state to a collar's select; recovery passes. rel3: -1.61 ns (244 endpoints) (open) | signoff, slack |
| Hold | no violation | rel6: -0.185 ns at fast (97 endpoints) and -0.275 ns at slow, led by transmit bank 3's result register into its macro's B_DIN (open). rel5: -0.076 ns at fast and -0.044 ns at typical in func (7 endpoints, `scan_in[4]` to lane 2's scan data pin and receive bank 1's SRAM data); rel3: -0.45 ns at slow (open) | signoff, slack |
| Scan modes | shift and capture closed | rel5: setup +1.04 ns, hold +0.016 ns at fast in shift and capture | signoff, slack |
| Port budgets | west 3.9, east 3.5, notch 3.1, south 4.35 ns | rel5: `qm_tx_ready[1]` misses its output budget by 0.027 ns, and 24 `cl_tx_data` outputs their hold budget by up to 0.023 ns (open); rel3: every output met | signoff, slack |
| Lane latency | the same for every frame, at most 14 cycles | 12 cycles, spread 0 | signoff, bench |
| Lane throughput | one beat a cycle | 1.000 beats a cycle | signoff, bench (workload run) |
| Flops | at most 11,200 (16 chains of 700) | rel5: 11,156, of which 11,152 in 16 chains of 697 and 4 on `test_clk` | `make shift-sim` |
| Shift simulation | every chain shifts | rel5: 16 chains of 697 flops shift, 22,304 bits compared, and a test reset stops all of them | `make shift-sim` |
| Instances | about 30,000 | rel5: 47,407 cells after synthesis (36,528 logic cells) and 57,646 placed standard cells besides fill, with 11 macros, at three lanes, the fewest that the requirements accept. The planned size is therefore corrected to about 58,000 instances, since the per-lane FCS advance and the 128-bit delay lines are larger than the plan estimated (doc/specification.rst, Lane count); the size check passed | signoff, size |
| Utilization at RTL freeze | 52% over the L | rel5: 52.6% at the floorplan | `make check-utilization` |
| Die | the outline frozen with the RTL, at most 5,356,000 um2 | rel5: 2,927.52 by 1,829.52 um, 5,355,956 um2, read by sign-off (the goals group was not part of rel5's run) | signoff |
| Static IR drop, functional | 1.6% (19 mV) a rail at the workload | rel5: 1.12% (13.5 mV) at 166 mW | signoff, ir (estimate: typical-only SRAM power) |
| Static IR drop, shift | 24 mV a rail at 1.25 times the shift peak | rel5: 11.1 mV on VDD and 11.0 mV on VSS at 1.25 times 95.4 mW | `make check-ir-shift` (estimate) |
| Hold buffers | under 8% of cell area | rel5: 2.13% (1,732 hold buffers) | `make check-hold-area` |
| Shift clock arrivals | within 0.8 ns | rel5: 0.688 ns at slow (shift_clk3), within 0.8 ns at every corner; rel3: 0.924 ns | `make check-shift-spread` |
| Clock tree | port-register skew 0.5 ns, clock-pin slew 150 ps | rel5: skew 0.507 ns (1 of 2,868 port registers, lane 2's time_hold) (open), clock-pin slew 111 ps; rel3: 0.794 ns and 731 ps | signoff, clocks |
| Slew, capacitance | the kit's limits | rel6: 89 and 87 pins at slow (open). rel5: 107 pins over the slew limit and 93 over capacitance at slow (open); rel3: 215 and 149 | signoff, electrical |
| Routing, antennas, LVS | clean | rel5: clean. rel6: 4 nets over the antenna ratio after five diode rounds (open) | signoff, routing, antenna, lvs |
| DRC | clean, no waiver | rel4: 0 markers from the front-end, back-end and well rules, extra rules not finished; rel1: 0 markers, whole deck, no waiver; not run on rel5 | signoff, drc |
| TopMetal2 | none in the block | rel5: 0 shapes | `make check-tm2` |
| Gate-level bench, RTL comparison | pass | rel5: pass on the synthesized and final netlists; the RTL comparison matches every register | signoff, gatesim, rtl |
| Mutants | 26 of 30 and 14 of 20 | RTL of rel6 (CI rehearsal of 3601713 and `signoff run --only lock,design,bench,coverage,mutants`): 28 of 30 and 16 of 20, survivors 6 and 22, and 90, 97, 98 and 100 in the control draw | signoff, mutants |
| Coverage | 90% of lines and branches | rel4: passed | signoff, coverage |

## Status

Closed in rel5 (sign-off without the DRC deck and the RTL-level groups):
equivalence, the RTL comparison, the gate-level bench, crossings,
structure, size, placement, macros, the power grid, routing, antennas, LVS,
parasitics, corners, constraints, exceptions, power, the functional drop,
both scan modes, clock-pin slew, and every own check, the shift-clock spread
among them. The bench, coverage and mutants passed on the same RTL in run
rel4's full sign-off. The DRC deck's front-end, back-end and well rules
found 0 markers on rel4's GDS, whose floorplan and grid rel5 shares; its
extra rules had not finished when these figures were taken, and the deck
has not been run on rel5.

Open, each in `signoff/pending` with its figure and cause:

- Setup at the slow corner, -0.64 ns in rel5. Its worst paths crossed the
  die in one cycle: the BIST hold decoded from the sequencer's state, the
  gather of the counter banks' configuration reads into
  `u_tx_counters.cfg_rdata`, the configuration port's request to its output
  data, and its address to the time-of-day counter. Commit 93fc8bb
  registers them (runs/cross-die-registers.rst). The next paths lie inside
  the lanes' FCS patch, the time-of-day carry and the banks' forwarding
  select (-0.40 to -0.18 ns in rel5).
- Hold: 7 endpoints by up to 0.076 ns at fast, and 24 `cl_tx_data` outputs
  by up to 0.023 ns in rel5. The incremental routed ECO (`make eco`,
  runs/routed-eco.rst) closed both on rel5's database and took the slew
  pins from 107 to 44, but its repair_design buffers, sized on Steiner
  estimates, made the worst setup path worse (-1.354 ns), so it is not part
  of `make layout` yet.
- Port-register skew, 0.507 ns against 0.5 on one register.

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
