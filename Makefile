# olbia_spe implementation flow

# A stage of several sessions leaves no half-made database behind. A detailed route that ends
# with markers is kept for the sign-off run to show.
.DELETE_ON_ERROR:

BUILD ?= build/flow
.PRECIOUS: $(BUILD)/8_route.odb
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

export FLOW_BUILD := $(BUILD)
export TMPDIR := /tmp
export OMP_NUM_THREADS := 8

# RTL file list from design.json; the list and the files, not the rest of design.json, feed synthesis
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL file list in design.json)
endif

HASHES := $(BUILD)/hashes
TOOL_VERSIONS := $(shell $(OPENROAD) -version 2>/dev/null; $(YOSYS) -V 2>/dev/null)

COMMON_TCL := flow/platform.tcl flow/load.tcl flow/settings.tcl
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/platform.tcl flow/abc_delay.script
# The scan stage reads the netlist itself, so an RTL change that leaves the netlist as it was
# reruns synthesis alone
SCAN_INPUTS := $(BUILD)/1_synth.v $(BUILD)/synchronizers.txt flow/scan.tcl $(COMMON_TCL)
FLOORPLAN_INPUTS := $(HASHES)/scan flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/region.tcl \
  flow/pdn.tcl flow/m7_reserve.tcl $(COMMON_TCL)
GLOBAL_PLACE_INPUTS := $(HASHES)/floorplan flow/global_place.tcl constraints/olbia_spe_func.sdc $(COMMON_TCL)
PLACE_INPUTS := $(HASHES)/global_place flow/place.tcl flow/stitch.tcl constraints/olbia_spe_func.sdc $(COMMON_TCL)
CTS_INPUTS := $(HASHES)/place flow/cts.tcl flow/cts_balance.tcl flow/cts_repair.tcl flow/cts_shift.tcl flow/corners.tcl \
  constraints/olbia_spe_func.sdc constraints/olbia_spe_shift.sdc $(COMMON_TCL)
GLOBAL_ROUTE_INPUTS := $(HASHES)/cts flow/global_route.tcl flow/corners.tcl constraints/olbia_spe_func.sdc $(COMMON_TCL)
DETAIL_ROUTE_INPUTS := $(HASHES)/global_route flow/detail_route.tcl $(COMMON_TCL)
ECO_INPUTS := $(HASHES)/detail_route flow/eco.tcl flow/eco_vt.tcl flow/eco_hold_plan.tcl flow/eco_apply.tcl flow/eco_shift.tcl \
  flow/eco_hold.tcl flow/eco_check.tcl flow/corners.tcl \
  constraints/olbia_spe_func.sdc constraints/olbia_spe_shift.sdc $(COMMON_TCL)

# Detailed routing iterations: 64 for a clean route; a first pass can stop sooner with markers left
DETAIL_ROUTE_ITERATIONS ?= 64
export DETAIL_ROUTE_ITERATIONS

.PHONY: all synth scan floorplan global_place place cts global_route detail_route eco check-floorplan ci-flow \
  clean-flow FORCE

all: gds views

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
global_route: $(BUILD)/7_global_route.odb
detail_route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb

# Record a stage's input content; the file is rewritten only when that content changes, so each
# stage reruns on a change of content and never on a fresh checkout's dates alone
define record_inputs
	@mkdir -p $(HASHES)
	@{ echo "$(TOOL_VERSIONS)"; $(if $(STAGE_SETTINGS),echo "$(STAGE_SETTINGS)";) for file in $(filter-out FORCE,$^); do echo "$$file"; cat "$$file"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

# Run one stage with its log and runtime
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "flow: $(1) started"
	@start=$$(date +%s); $(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s" >> $(BUILD)/reports/runtime.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(BUILD)/logs/$(1).log; echo "flow: $(1) FAILED after $$seconds s"; exit $$status; fi; \
	  echo "flow: $(1) done in $$seconds s"
endef

$(HASHES)/synth: $(SYNTH_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/scan: $(SCAN_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/global_place: $(GLOBAL_PLACE_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/place: $(PLACE_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/cts: $(CTS_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/global_route: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/detail_route: $(DETAIL_ROUTE_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/detail_route: private STAGE_SETTINGS = iterations $(DETAIL_ROUTE_ITERATIONS)
$(HASHES)/eco: $(ECO_INPUTS) FORCE
	$(record_inputs)

# Build the stage before first; its inputs reach the next stage through its hash file
$(HASHES)/floorplan: | $(BUILD)/2_scan.odb
$(HASHES)/global_place: | $(BUILD)/3_floorplan.odb
$(HASHES)/place: | $(BUILD)/4_global_place.odb
$(HASHES)/cts: | $(BUILD)/5_place.odb
$(HASHES)/global_route: | $(BUILD)/6_cts.odb
$(HASHES)/detail_route: | $(BUILD)/7_global_route.odb
$(HASHES)/eco: | $(BUILD)/8_route.odb

$(BUILD)/1_synth.v: $(HASHES)/synth
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(BUILD)/reports/synth_counts.txt

$(BUILD)/2_scan.odb: $(HASHES)/scan
	$(call run_stage,scan,$(OPENROAD) -no_init -exit flow/scan.tcl)
	@head -3 $(BUILD)/reports/scan.txt

$(BUILD)/3_floorplan.odb: $(HASHES)/floorplan
	$(call run_stage,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)
	@cat $(BUILD)/reports/core_size.txt

$(BUILD)/4_global_place.odb: $(HASHES)/global_place
	$(call run_stage,global_place,$(OPENROAD) -no_init -exit flow/global_place.tcl)

$(BUILD)/5_place.odb: $(HASHES)/place
	$(call run_stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)
	@cat $(BUILD)/reports/place_summary.txt

$(BUILD)/6_cts.odb: $(HASHES)/cts
	$(call run_stage,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call run_stage,cts_balance,$(OPENROAD) -no_init -exit flow/cts_balance.tcl)
	@cat $(BUILD)/reports/cts_balance.txt
	$(call run_stage,cts_repair,$(OPENROAD) -no_init -exit flow/cts_repair.tcl)
	$(call run_stage,cts_shift,$(OPENROAD) -no_init -exit flow/cts_shift.tcl)
	@cat $(BUILD)/reports/cts_slack.txt $(BUILD)/reports/cts_shift_slack.txt

$(BUILD)/7_global_route.odb: $(HASHES)/global_route
	$(call run_stage,global_route,$(OPENROAD) -no_init -exit flow/global_route.tcl)
	@cat $(BUILD)/reports/global_route_slack.txt

$(BUILD)/8_route.odb: $(HASHES)/detail_route
	$(call run_stage,detail_route,$(OPENROAD) -no_init -exit flow/detail_route.tcl)

# Post-route repair on extracted wires, one session a mode
$(BUILD)/8_eco.odb: $(HASHES)/eco
	$(call run_stage,eco,$(OPENROAD) -no_init -exit flow/eco.tcl)
	$(call run_stage,eco_apply,$(OPENROAD) -no_init -exit flow/eco_apply.tcl)
	$(call run_stage,eco_shift,$(OPENROAD) -no_init -exit flow/eco_shift.tcl)
	$(call run_stage,eco_hold,$(OPENROAD) -no_init -exit flow/eco_hold.tcl)
	$(call run_stage,eco_trim,ECO_PASS=2 $(OPENROAD) -no_init -exit flow/eco.tcl)
	$(call run_stage,eco_apply_trim,ECO_PASS=2 $(OPENROAD) -no_init -exit flow/eco_apply.tcl)
	$(call run_stage,eco_check_func,ECO_MODE=func $(OPENROAD) -no_init -exit flow/eco_check.tcl)
	$(call run_stage,eco_check_shift,ECO_MODE=shift $(OPENROAD) -no_init -exit flow/eco_check.tcl)
	@cat $(BUILD)/reports/eco_final_func_slack.txt $(BUILD)/reports/eco_final_shift_slack.txt


# Final stage, GDS and hand-off views

VIEWS := $(dir $(BUILD))views
FINAL_INPUTS := $(HASHES)/eco flow/final.tcl $(COMMON_TCL)
GDS_INPUTS := $(HASHES)/final flow/gds.sh flow/def_stream_ends.py flow/platform.tcl
VIEWS_INPUTS := $(HASHES)/final flow/views.tcl constraints/olbia_spe_func.sdc constraints/olbia_spe_shift.sdc \
  $(COMMON_TCL)

.PHONY: final gds views

final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds
views: $(VIEWS)/olbia_spe.lef $(VIEWS)/olbia_spe_slow.lib $(VIEWS)/olbia_spe_fast.lib $(VIEWS)/olbia_spe_shift.sdc \
  $(VIEWS)/olbia_spe_shift_slow.lib $(VIEWS)/olbia_spe_shift_fast.lib

$(HASHES)/final: $(FINAL_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/gds: $(GDS_INPUTS) FORCE
	$(record_inputs)
$(HASHES)/views: $(VIEWS_INPUTS) FORCE
	$(record_inputs)

$(HASHES)/final: | $(BUILD)/8_eco.odb
$(HASHES)/gds: | $(BUILD)/9_final.odb
$(HASHES)/views: | $(BUILD)/9_final.odb

# The DEF and the netlist are written with the database
$(BUILD)/9_final.odb: $(HASHES)/final
	$(call run_stage,final,$(OPENROAD) -no_init -exit flow/final.tcl)
	@grep -E '^(m1_routing_shapes|decaps_replaced)' $(BUILD)/reports/final_fill.txt

$(BUILD)/9_final.gds: $(HASHES)/gds
	$(call run_stage,gds,bash flow/gds.sh)

# One session for each corner and mode. The functional session of a corner writes its SPEF, which
# the shift session of that corner and the sessions that write the SDCs read.
$(VIEWS)/olbia_spe_slow.lib: $(HASHES)/views
	$(call run_stage,views_slow,VIEW=slow VIEW_MODE=func $(OPENROAD) -no_init -exit flow/views.tcl)
$(VIEWS)/olbia_spe_fast.lib: $(HASHES)/views
	$(call run_stage,views_fast,VIEW=fast VIEW_MODE=func $(OPENROAD) -no_init -exit flow/views.tcl)
$(VIEWS)/olbia_spe_shift_slow.lib: $(HASHES)/views $(VIEWS)/olbia_spe_slow.lib
	$(call run_stage,views_shift_slow,VIEW=slow VIEW_MODE=shift $(OPENROAD) -no_init -exit flow/views.tcl)
$(VIEWS)/olbia_spe_shift_fast.lib: $(HASHES)/views $(VIEWS)/olbia_spe_fast.lib
	$(call run_stage,views_shift_fast,VIEW=fast VIEW_MODE=shift $(OPENROAD) -no_init -exit flow/views.tcl)
$(VIEWS)/olbia_spe.lef: $(HASHES)/views $(VIEWS)/olbia_spe_slow.lib
	$(call run_stage,views_abstract,VIEW=abstract $(OPENROAD) -no_init -exit flow/views.tcl)
$(VIEWS)/olbia_spe_shift.sdc: $(HASHES)/views $(VIEWS)/olbia_spe_slow.lib
	$(call run_stage,views_shift_sdc,VIEW=shift_sdc $(OPENROAD) -no_init -exit flow/views.tcl)

# Sign-off: the signoff command on the final layout, then the project's own checks. Every step
# runs, and the target fails if any of them failed.
OWN := build/own

.PHONY: signoff scan-sim four-state-sim check-final check-clock-tree

signoff: $(BUILD)/9_final.gds views
	@status=0; \
	  signoff run signoff/olbia_spe.toml -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) --no-print-directory scan-sim four-state-sim check-final check-clock-tree || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: a check failed"; exit 1; fi; \
	  echo "signoff: the signoff command and the own checks passed"

scan-sim: $(BUILD)/9_final.odb
	$(PYTHON) scripts/scan_shift_sim.py $(BUILD)/9_final.v $(OWN)/scan_shift

four-state-sim: $(BUILD)/9_final.odb
	$(PYTHON) scripts/four_state_sim.py $(BUILD)/9_final.v $(OWN)/four_state

check-final: $(BUILD)/9_final.odb
	CHECK_DATABASE=$(BUILD)/9_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Leaf size, insertion delay and local skew of the final tree, on the SS view's wires
check-clock-tree: $(BUILD)/9_final.odb views
	CHECK_DATABASE=$(BUILD)/9_final.odb CHECK_SPEF=$(VIEWS)/olbia_spe_slow.spef \
	  $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl

# Floorplan and scan check of the placed database
check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Flow through global placement with its gates. The floorplan check needs legal placement, so it
# runs on the placed database (check-floorplan).
ci-flow: $(BUILD)/4_global_place.odb
	CHECK_STAGE=3_floorplan CHECK_GATES=grid $(OPENROAD) -no_init -exit flow/ci_checks.tcl
	CHECK_STAGE=4_global_place CHECK_GATES="constraints macros supplies" CHECK_MODE=func $(OPENROAD) -no_init -exit flow/ci_checks.tcl
	CHECK_STAGE=4_global_place CHECK_GATES=constraints CHECK_MODE=shift $(OPENROAD) -no_init -exit flow/ci_checks.tcl

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Tests that CI runs
CI_OUT := build/ci
SIGNOFF_CORES ?= 8

.PHONY: test ci cases model-test function-test assertion-test early-test

test: model-test function-test assertion-test ci-flow place check-floorplan early-test
	@echo "test: every step passed"

ci: test

model-test:
	$(PYTHON) tests/model_selftest.py

function-test:
	signoff run signoff/olbia_spe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function

assertion-test:
	$(PYTHON) scripts/bench_assertions.py $(CI_OUT)/bench_assertions

early-test: $(BUILD)/5_place.odb
	signoff run signoff/olbia_spe.toml --early $(BUILD)/5_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/early

cases:
	$(PYTHON) tests/gen_cases.py
