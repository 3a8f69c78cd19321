# Whitstable-OAM build

# Layout flow
# ORFS runs each stage from flow/config.mk and keeps its databases in build/flow. LANES=4 selects the
# four-lane variant; VERILOG_FILES and FLOW_VARIANT point the flow at other sources.
FLOW_WORK = $(CURDIR)/build/flow
NUM_CORES ?= 14
# The flow's databases were built with 8 threads, and the placer and router can give other results with
# another count, so the flow keeps 8 whatever NUM_CORES gives the checks.
FLOW_THREADS = 8
FLOW_INPUTS = design.json $(wildcard rtl/*.sv flow/* constraints/*)
ORFS = python3 flow/restamp.py $(FLOW_WORK)/stamps.json $(FLOW_INPUTS) >&2 && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
FLOW_RESULTS = $(shell $(ORFS) print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
FLOW_REPORTS = $(subst /results/,/reports/,$(FLOW_RESULTS))
CHECK_BAD = $(FLOW_WORK)/check_bad

.PHONY: synth floorplan place place-reports cts route layout layout-reports flow-ci flow-ci-bad \
  check-floorplan check-floorplan-bad

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-reports

# Report placed timing and congestion, and save a picture
place-reports: $(FLOW_REPORTS)/3_place.png

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl flow/macro_tracks.tcl flow/picture.tcl
	$(ORFS) run RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	$(ORFS) run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=3_place_picture OR_ARGS=-gui

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Route, fill and stream the block, then report and picture it
layout:
	$(ORFS) finish
	$(MAKE) --no-print-directory layout-reports

layout-reports: $(FLOW_REPORTS)/6_final.png

$(FLOW_REPORTS)/6_final.png: $(FLOW_RESULTS)/6_final.odb flow/picture.tcl
	$(ORFS) run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=6_final_picture OR_ARGS=-gui PICTURE_STAGE=6_final

# Compare each net's global-route length with its routed length, and list the nets across a macro row
NET_REPORTS = $(FLOW_REPORTS)/net_lengths

.PHONY: net-lengths macro-row-nets

net-lengths:
	$(ORFS) route
	NET_DATABASE=$(FLOW_RESULTS)/5_route.odb NET_GUIDES=$(FLOW_RESULTS)/route.guide NET_OUT=$(NET_REPORTS) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/net_lengths.tcl

macro-row-nets:
	$(ORFS) place
	ROW_DATABASE=$(FLOW_RESULTS)/3_place.odb ROW_OUT=$(FLOW_REPORTS)/macro_row_nets.txt \
	  openroad -exit -no_init -no_splash -threads 4 scripts/macro_row_nets.tcl

# Repair the routed design on its extracted parasitics, then fill, stream and picture it
# flow/eco_extract.tcl extracts as the sign-off tool does, flow/eco.tcl repairs on that extraction and takes
# out only the wires of the nets that it changes, and flow/eco_route.tcl routes those and repairs antennas.
# make layout stops before this stage. Two more passes, each on the routed result of the pass before, only
# resize cells (OAM_ECO_SIZING), on an extraction of that result's wires. The resizer prices a resized
# cell's nets on estimates, so each pass reads some of its own work short: on rel7 the second pass ended
# at -0.012 ns and sign-off read -0.151 ns on the same database. The last pass (OAM_ECO_CLOCK) only
# balances the clock tree, on the extracted wires (eco_clock_balance.tcl): it lifts late stage gates up
# the tree as well as delaying early ones, and takes registers off trunk nets. The tree stage of make
# layout keeps its own balancing (clock_balance.tcl), which only delays early stage gates. A sizing pass
# after the clock pass read -0.017 ns on its own view of rel7 and -0.167 ns at sign-off, against
# -0.053 ns before it, so there is none.
ECO_RESULTS = $(FLOW_RESULTS)eco
ECO_SIZING_FIRST = $(FLOW_RESULTS)eco2
ECO_SIZING_RESULTS = $(FLOW_RESULTS)eco3
ECO_CLOCK_RESULTS = $(FLOW_RESULTS)eco4
ECO_REPORTS = $(subst /results/,/reports/,$(ECO_CLOCK_RESULTS))
ECO = $(ORFS) FLOW_VARIANT=$(notdir $(FLOW_RESULTS))eco
ECO_SIZING = $(ORFS) FLOW_VARIANT=$(notdir $(FLOW_RESULTS))eco3 OAM_ECO_SIZING=1
ECO_CLOCK = $(ORFS) FLOW_VARIANT=$(notdir $(FLOW_RESULTS))eco4 OAM_ECO_CLOCK=1
# Sign-off, the own checks and the hand-off read the last ECO pass's database
FINAL_RESULTS = $(ECO_CLOCK_RESULTS)

.PHONY: eco
eco:
	$(ORFS) route
	$(MAKE) --no-print-directory $(ECO_REPORTS)/6_final.png

# One ECO pass: $(1) the routed results it starts from, $(2) its own results, $(3) the flow command
define eco_pass
$(2)/5_eco_in.spef: $(1)/5_route.odb flow/eco_extract.tcl
	mkdir -p $(2)
	cp $(1)/5_route.odb $(2)/5_eco_in.odb
	cp $(1)/5_route.sdc $(2)/5_eco_in.sdc
	cp $(addprefix $(1)/,2_floorplan.odb scan_chains.txt power_sources.txt clock_cells.txt) $(2)/
	$(3) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract

$(2)/5_eco_grt.odb: $(2)/5_eco_in.spef flow/eco.tcl flow/global_route.tcl flow/layer_rc.tcl flow/plan.tcl \
  flow/eco_clock_balance.tcl
	$(3) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(2)/5_route.odb: $(2)/5_eco_grt.odb flow/eco_route.tcl
	$(3) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
endef

$(eval $(call eco_pass,$(FLOW_RESULTS),$(ECO_RESULTS),$(ECO)))
$(eval $(call eco_pass,$(ECO_RESULTS),$(ECO_SIZING_FIRST),$(ORFS) FLOW_VARIANT=$(notdir $(FLOW_RESULTS))eco2 OAM_ECO_SIZING=1))
$(eval $(call eco_pass,$(ECO_SIZING_FIRST),$(ECO_SIZING_RESULTS),$(ECO_SIZING)))
$(eval $(call eco_pass,$(ECO_SIZING_RESULTS),$(ECO_CLOCK_RESULTS),$(ECO_CLOCK)))

$(ECO_CLOCK_RESULTS)/6_final.odb: $(ECO_CLOCK_RESULTS)/5_route.odb
	$(ECO_CLOCK) do-finish
	$(ECO_CLOCK) do-gds

$(ECO_REPORTS)/6_final.png: $(ECO_CLOCK_RESULTS)/6_final.odb flow/picture.tcl
	$(ECO_CLOCK) run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=6_final_picture OR_ARGS=-gui PICTURE_STAGE=6_final

# Run through global placement and check constraints, macros, supplies and clock cells
flow-ci:
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_checks

# Show the flow checks failing: two macros overlapping, a supply pin cut, a constraint on a missing port,
# and every register unclocked
flow-ci-bad:
	$(ORFS) 3_3_place_gp
	mkdir -p $(CHECK_BAD)
	cp $(FLOW_RESULTS)/clock_cells.txt $(CHECK_BAD)/
	CHECK_SOURCE=$(FLOW_RESULTS) CHECK_BAD=$(CHECK_BAD) SDC_SOURCE=$(CURDIR)/flow/oam_flow.sdc \
	  openroad -exit -no_init -no_splash scripts/make_bad_ci.tcl
	! $(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_checks_bad \
	  CI_RESULTS=$(CHECK_BAD) CI_SDC=$(CHECK_BAD)/oam_flow.sdc
	@echo "flow-ci-bad: the flow checks failed on the bad copies, as they must"

# Check the floorplan, pins, layers and scan chains of the placed design
check-floorplan:
	$(ORFS) place
	CHECK_RESULTS=$(FLOW_RESULTS) CHECK_SETTINGS=flow/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Show the check failing: one macro turned R90 and TopMetal2 named in a copy of the settings
check-floorplan-bad:
	$(ORFS) place
	mkdir -p $(CHECK_BAD)
	cp $(FLOW_RESULTS)/2_floorplan.odb $(CHECK_BAD)/
	CHECK_SOURCE=$(FLOW_RESULTS) CHECK_BAD=$(CHECK_BAD) \
	  openroad -exit -no_init -no_splash scripts/make_bad_floorplan.tcl
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal2/' flow/config.mk > $(CHECK_BAD)/config.mk
	! CHECK_RESULTS=$(CHECK_BAD) CHECK_SETTINGS=$(CHECK_BAD)/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	@echo "check-floorplan-bad: the check failed on the bad copy, as it must"

# Project checks
SIGNOFF_OUT = $(CURDIR)/build/signoff
PYTHON = /usr/bin/python3

.PHONY: ci test-model vectors bench mutants early model signoff-early

# Run the reference model's unit tests
test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Regenerate the egress vectors from the reference model
vectors:
	$(PYTHON) model/gen_vectors.py tests/cases/egress_vectors.memh

# Run the bench and the mutants under sign-off
bench:
	signoff run signoff/oam.toml --only lock,design,bench --out $(SIGNOFF_OUT)-bench

mutants:
	signoff run signoff/oam.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-mutants

# Hold the placed database's constraints to the limits
early: place
	signoff run signoff/oam.toml --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)-early

# Model-check the counter bank (outside CI)
model:
	bash model/murphi/run.sh

# Everything CI runs, in order of cost
ci: frozen test-model mutants flow-ci place early check-floorplan
	@echo "ci: all checks passed"

# Check that no control output is unknown after reset under Icarus (scripts/reset_x.sh --bad shows it failing)
.PHONY: reset-x

reset-x:
	bash scripts/reset_x.sh

# Own checks on the final layout
# Each reads $(FINAL_RESULTS)/$(CHECK_STAGE).odb, and each -bad target shows its check failing on a damaged copy.
OWN_CHECKS = $(CURDIR)/build/own_checks
CHECK_STAGE ?= 6_final
CHECK_CORNERS = slow typ fast
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 4

.PHONY: own-checks own-checks-bad shift-sim shift-sim-bad check-shift-spread check-shift-spread-bad \
  check-hold-area check-hold-area-bad check-utilization check-utilization-bad

own-checks: shift-sim reset-x internal check-floorplan check-utilization check-hold-area check-shift-spread \
  check-ir-shift check-tm2

own-checks-bad: shift-sim-bad scan-definitions-bad internal-bad check-floorplan-bad check-utilization-bad \
  check-hold-area-bad check-shift-spread-bad check-ir-shift-bad check-tm2-bad
	bash scripts/reset_x.sh --bad

# Shift a pattern through every chain of the final netlist
shift-sim:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory $(HANDOFF)/scan_definitions.txt
	bash scripts/shift_sim.sh $(FINAL_RESULTS)/6_final.v $(HANDOFF)/scan_definitions.txt

# Show the simulation failing: a wrong chain length, two links swapped, and group 0 clocked in the test reset
shift-sim-bad:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory $(HANDOFF)/scan_definitions.txt
	bash scripts/shift_sim.sh --bad $(FINAL_RESULTS)/6_final.v $(HANDOFF)/scan_definitions.txt

# Write the chain and phase definitions from the final netlist
HANDOFF = $(CURDIR)/build/handoff

$(HANDOFF)/scan_definitions.txt: $(FINAL_RESULTS)/6_final.v scripts/scan_definitions.py signoff/oam.limits.toml
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/scan_definitions.py $< $@

# Show the generator failing: one flop relinked into another group's chain, one clock cut, two chains joined
.PHONY: scan-definitions-bad

scan-definitions-bad:
	$(MAKE) --no-print-directory eco
	$(PYTHON) scripts/scan_definitions.py --bad $(FINAL_RESULTS)/6_final.v $(OWN_CHECKS)/bad_scan_definitions

# Check the group clock gates and a read fault in each macro on the final netlist
.PHONY: internal internal-bad

internal:
	$(MAKE) --no-print-directory eco
	bash tests/internal/run.sh $(FINAL_RESULTS)/6_final.v

internal-bad:
	bash tests/internal/run.sh --bad

# Hold each shift clock's arrivals within 0.8 ns, one session a corner
check-shift-spread:
	$(MAKE) --no-print-directory eco
	status=0; for corner in $(CHECK_CORNERS); do \
	  CHECK_RESULTS=$(FINAL_RESULTS) CHECK_STAGE=$(CHECK_STAGE) CHECK_CORNER=$$corner CHECK_WORK=$(OWN_CHECKS) \
	    $(CHECK_OPENROAD) scripts/shift_clock_spread.tcl || status=1; \
	done; exit $$status

# Show the check failing: four flops of shift group 1 clocked through four delay cells, at the fast corner
check-shift-spread-bad:
	$(MAKE) --no-print-directory eco
	CHECK_SOURCE=$(FINAL_RESULTS) CHECK_BAD=$(OWN_CHECKS)/bad_shift_clock CHECK_STAGE=$(CHECK_STAGE) \
	  $(CHECK_OPENROAD) scripts/make_bad_shift_clock.tcl
	! CHECK_RESULTS=$(OWN_CHECKS)/bad_shift_clock CHECK_STAGE=$(CHECK_STAGE) CHECK_CORNER=fast \
	  CHECK_WORK=$(OWN_CHECKS)/bad_shift_clock $(CHECK_OPENROAD) scripts/shift_clock_spread.tcl
	@echo "check-shift-spread-bad: the check failed on the bad copy, as it must"

# Hold the hold buffers under 8% of the standard-cell area
check-hold-area:
	$(MAKE) --no-print-directory eco
	CHECK_RESULTS=$(FINAL_RESULTS) CHECK_STAGE=$(CHECK_STAGE) $(CHECK_OPENROAD) scripts/hold_buffer_area.tcl

# Show the check failing: unconnected delay cells named as hold buffers, up to 10% of the cell area
check-hold-area-bad:
	$(MAKE) --no-print-directory eco
	CHECK_SOURCE=$(FINAL_RESULTS) CHECK_BAD=$(OWN_CHECKS)/bad_hold_buffers CHECK_STAGE=$(CHECK_STAGE) \
	  $(CHECK_OPENROAD) scripts/make_bad_hold_buffers.tcl
	! CHECK_RESULTS=$(OWN_CHECKS)/bad_hold_buffers CHECK_STAGE=$(CHECK_STAGE) \
	  $(CHECK_OPENROAD) scripts/hold_buffer_area.tcl
	@echo "check-hold-area-bad: the check failed on the bad copy, as it must"

# Hold the utilization over the L to the target at the floorplan and to its band at the end
check-utilization:
	$(MAKE) --no-print-directory eco
	CHECK_RESULTS=$(FINAL_RESULTS) CHECK_STAGE=$(CHECK_STAGE) CHECK_SETTINGS=flow/config.mk \
	  $(CHECK_OPENROAD) scripts/utilization.tcl

# Show the check failing: the die and the core of both copies grown 10% east and north
check-utilization-bad:
	$(MAKE) --no-print-directory eco
	CHECK_SOURCE=$(FINAL_RESULTS) CHECK_BAD=$(OWN_CHECKS)/bad_utilization CHECK_STAGE=$(CHECK_STAGE) \
	  $(CHECK_OPENROAD) scripts/make_bad_utilization.tcl
	! CHECK_RESULTS=$(OWN_CHECKS)/bad_utilization CHECK_STAGE=$(CHECK_STAGE) CHECK_SETTINGS=flow/config.mk \
	  $(CHECK_OPENROAD) scripts/utilization.tcl
	@echo "check-utilization-bad: the check failed on the bad copy, as it must"

# Hold the static drop at 1.25 times the scan-shift power to 2% a rail, fed at the five points a rail
IR_CHECKS = $(CURDIR)/build/own_checks_ir
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: check-ir-shift check-ir-shift-bad check-tm2 check-tm2-bad

check-ir-shift:
	$(MAKE) --no-print-directory eco
	IR_DATABASE=$(FINAL_RESULTS)/$(CHECK_STAGE).odb IR_OUT=$(IR_CHECKS) \
	  $(CHECK_OPENROAD) scripts/ir_shift_peak.tcl

# Show the check failing with the grid fed only at its westmost point a rail, and with each cell counted twice
check-ir-shift-bad:
	$(MAKE) --no-print-directory eco
	mkdir -p $(IR_CHECKS)/bad
	awk '!seen[$$1]++' $(FINAL_RESULTS)/power_sources.txt > $(IR_CHECKS)/bad/power_sources.txt
	! IR_DATABASE=$(FINAL_RESULTS)/$(CHECK_STAGE).odb IR_SOURCES=$(IR_CHECKS)/bad/power_sources.txt \
	  IR_OUT=$(IR_CHECKS)/bad $(CHECK_OPENROAD) scripts/ir_shift_peak.tcl
	! IR_DATABASE=$(FINAL_RESULTS)/$(CHECK_STAGE).odb IR_DOUBLE_COUNT=1 \
	  IR_OUT=$(IR_CHECKS)/bad_double $(CHECK_OPENROAD) scripts/ir_shift_peak.tcl
	@echo "check-ir-shift-bad: the check failed with one feed point a rail and with each cell counted twice, as it must"

# Check TM2.bR, the 5 um space beside wide TopMetal2 lines, on the final GDS
check-tm2:
	$(MAKE) --no-print-directory eco
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(FINAL_RESULTS)/6_final.gds

# Show the check failing on wide lines 3 um apart, and passing at 6 um, on a 40 um run and on narrow lines
check-tm2-bad:
	$(KLAYOUT_PYTHON) tests/cases/tm2_spacing_cases.py $(IR_CHECKS)/tm2_cases
	! $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(IR_CHECKS)/tm2_cases/fail_wide_3um.gds
	for name in pass_wide_6um pass_wide_3um_short_run pass_narrow_3um; do \
	  $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(IR_CHECKS)/tm2_cases/$$name.gds || exit 1; \
	done
	@echo "check-tm2-bad: the check failed at 3 um and passed the sanity cases, as it must"

# Frozen inputs
# flow/frozen.sha256 holds the SHA-256 sum of every file that make layout and make eco read to build the
# database that is signed off and handed off. make frozen fails when any of them changed, went or came, and
# make frozen-manifest writes the list again, which is a new layout run. Not in it: the flow's checks and
# pictures (ci_checks.tcl, picture.tcl, place_report.tcl), the sign-off modes' constraints, and the
# Makefile, whose ECO rules and thread count also shape the database.
FROZEN_MANIFEST = flow/frozen.sha256
FROZEN_CONSTRAINTS = core_clock.sdc test_clock.sdc environment.sdc core_ports.sdc resets.sdc port_budget.tcl
FROZEN_INPUTS = design.json $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/oam_flow.sdc flow/fill_rules.py \
  $(filter-out flow/ci_checks.tcl flow/picture.tcl flow/place_report.tcl,$(sort $(wildcard flow/*.tcl))) \
  $(addprefix constraints/,$(FROZEN_CONSTRAINTS))
FROZEN_NOW = $(FLOW_WORK)/frozen_now.sha256

.PHONY: frozen frozen-bad frozen-manifest

frozen:
	mkdir -p $(FLOW_WORK)
	sha256sum $(FROZEN_INPUTS) > $(FROZEN_NOW)
	grep -v '^#' $(FROZEN_MANIFEST) | diff - $(FROZEN_NOW)
	@echo "frozen: the $(words $(FROZEN_INPUTS)) inputs of make layout and make eco are as in $(FROZEN_MANIFEST)"

# Show the check failing on a copy with one byte of the tree stage's balancing changed
frozen-bad:
	rm -rf $(CHECK_BAD)/frozen
	mkdir -p $(CHECK_BAD)/frozen
	cp --parents $(FROZEN_INPUTS) $(FROZEN_MANIFEST) Makefile flow/restamp.py $(CHECK_BAD)/frozen/
	sed -i 's/^set tolerance 0.15$$/set tolerance 0.16/' $(CHECK_BAD)/frozen/flow/clock_balance.tcl
	! $(MAKE) --no-print-directory -C $(CHECK_BAD)/frozen frozen
	@echo "frozen-bad: the check failed on the changed copy, as it must"

frozen-manifest:
	{ echo "# Generated by make frozen-manifest: the inputs of make layout and make eco"; \
	  sha256sum $(FROZEN_INPUTS); } > $(FROZEN_MANIFEST)

# Sign-off
# Rebuild the layout from the checkout, run every check of signoff and then the project's own checks. Every
# step runs even after an earlier one fails, and the target fails if any did. signoff itself exits 0 on
# SIGNOFF OPEN, when all that failed is listed in signoff/pending.
.PHONY: signoff

signoff:
	$(MAKE) --no-print-directory frozen
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory eco
	status=0; \
	signoff run signoff/oam.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# Hand-off
# The views go to build/handoff, written from the final database: the filled GDS, the LEF abstract, the
# netlists, the chain and phase definitions, and SPEF and a timing model at each corner and the constraints
# of each mode, each corner and mode in an OpenROAD session of its own.
HANDOFF_CHECK = $(CURDIR)/build/handoff_check
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture bist
HANDOFF_DATABASE = $(FINAL_RESULTS)/6_final.odb
HANDOFF_MODEL_SDC = $(HANDOFF)/work/constraints/func.sdc
HANDOFF_RUN = HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_OUT=$(HANDOFF) $(CHECK_OPENROAD)
HANDOFF_CHECK_RUN = HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
  $(CHECK_OPENROAD)

.PHONY: handoff handoff-check handoff-check-bad

# Write the views
# The timing models read a copy of the functional constraints without set_driving_cell, since
# write_timing_model would count a driver on the clock ports into every arc.
handoff:
	$(MAKE) --no-print-directory eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/oam.gds
	$(MAKE) --no-print-directory $(HANDOFF)/scan_definitions.txt
	$(HANDOFF_RUN) scripts/handoff_views.tcl
	cp -r constraints $(HANDOFF)/work/constraints
	sed -i '/set_driving_cell/d' $(HANDOFF)/work/constraints/*
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_MODEL_SDC) $(HANDOFF_RUN) scripts/handoff_corner.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/constraints/$$mode.sdc HANDOFF_SPEF=$(HANDOFF)/oam_slow.spef \
	    $(HANDOFF_RUN) scripts/handoff_sdc.tcl || exit 1; \
	done
	ls -l $(HANDOFF)

# Hold the views of make handoff to the final database: the abstract's size, notch, pins and sides, at each
# corner the model's setup and hold at sampled ports of every interface against flat timing, and each mode's
# constraints read back on the netlist and the slow SPEF
handoff-check:
	status=0; \
	for part in layout $(HANDOFF_CORNERS) $(HANDOFF_MODES); do \
	  HANDOFF_CHECK_PART=$$part $(HANDOFF_CHECK_RUN) scripts/handoff_check.tcl || status=1; \
	done; exit $$status

# Show the check failing: an abstract without one uplink pin, one with the notch open on TopMetal1 and the
# cuts, and a slow model with one setup arc moved 0.5 ns
handoff-check-bad:
	rm -rf $(HANDOFF_CHECK)/bad
	$(PYTHON) scripts/handoff_make_bad.py $(HANDOFF) $(HANDOFF_CHECK)/bad
	! HANDOFF_CHECK_PART=layout HANDOFF_LEF=$(HANDOFF_CHECK)/bad/oam.pin.lef \
	  $(HANDOFF_CHECK_RUN) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/bad/pin.log 2>&1
	grep "VIOLATION: 1 pins missing from the abstract" $(HANDOFF_CHECK)/bad/pin.log
	! HANDOFF_CHECK_PART=layout HANDOFF_LEF=$(HANDOFF_CHECK)/bad/oam.notch.lef \
	  $(HANDOFF_CHECK_RUN) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/bad/notch.log 2>&1
	grep "VIOLATION: the notch is open on TopMetal1" $(HANDOFF_CHECK)/bad/notch.log
	! HANDOFF_CHECK_PART=slow HANDOFF_LIB=$(HANDOFF_CHECK)/bad/oam_slow.lib \
	  $(HANDOFF_CHECK_RUN) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/bad/model.log 2>&1
	grep "VIOLATION: .* 0.500 ns apart" $(HANDOFF_CHECK)/bad/model.log
	@echo "handoff-check-bad: the check failed on each bad copy, as it must"
