# ibq: synthesis, physical flow and sign-off runs

THREADS ?= 8
BUILD := build/ibq

NETLIST ?= $(BUILD)/synth.v
SDC_FUNC ?= constraints/ibq_func.sdc
SIGNOFF_CONFIG := signoff/ibq.toml

FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
export FLOW_HOME
export BUILD_DIR := $(BUILD)
export NETLIST SDC_FUNC THREADS
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan pdn scan place cts grt route eco final gds check-floorplan early bench bench-ci \
	model-selftest ci signoff signoff-run own-checks scan-flush xcheck views \
	check-utilization check-slvt check-clock-skew check-through-bus bus-plan check-cases clean
all: gds

-include flow/synth.mk

synth: $(NETLIST)

# Stages
# A stage is redone when the content of its scripts or inputs changes, or when
# the checkpoint before it is rebuilt. A fresh checkout gives every committed
# file a new date, so committed inputs are compared by their hashes, kept in
# BUILD/STAGE.inputs, which is rewritten only when a hash changes.
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/platform.tcl $(NETLIST) $(SDC_FUNC)
PDN_INPUTS := flow/pdn.tcl flow/platform.tcl
SCAN_INPUTS := flow/scan_swap.tcl flow/platform.tcl
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/report_util.tcl flow/report_loop.tcl flow/platform.tcl $(SDC_FUNC)
LATE_INPUTS := flow/corners.tcl flow/platform.tcl flow/report_util.tcl flow/report_loop.tcl $(SDC_FUNC)
CTS_INPUTS := flow/cts.tcl flow/clock_balance.tcl $(LATE_INPUTS)
GRT_INPUTS := flow/grt.tcl flow/clock_balance.tcl flow/grt_layers.tcl $(LATE_INPUTS)
ROUTE_INPUTS := flow/route.tcl flow/grid_keepout.tcl flow/grt_layers.tcl $(LATE_INPUTS)
EXTRACT_INPUTS := flow/extract.tcl flow/platform.tcl
ECO_INPUTS := flow/eco.tcl flow/clock_balance.tcl flow/grt_layers.tcl $(LATE_INPUTS)
FINAL_INPUTS := flow/final.tcl flow/flavour_swap.tcl flow/grid_keepout.tcl $(LATE_INPUTS)

define hash_inputs
	@mkdir -p $(BUILD)
	@{ sha256sum $(2) && echo "FLOW_HOME=$(FLOW_HOME)"; } > $(BUILD)/$(1).inputs.new
	@cmp -s $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs \
	  && rm $(BUILD)/$(1).inputs.new \
	  || mv $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs
endef

# Runs one stage's script with the settings given, keeps its log and its wall
# time in seconds
define run_stage
	@start=$$(date +%s); \
	$(3) $(OPENROAD) flow/$(2).tcl > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1).seconds; \
	tail -n 40 $(BUILD)/$(1).log; \
	exit $$status
endef

$(BUILD)/floorplan.inputs: FORCE $(NETLIST)
	$(call hash_inputs,floorplan,$(FLOORPLAN_INPUTS))

$(BUILD)/pdn.inputs: FORCE
	$(call hash_inputs,pdn,$(PDN_INPUTS))

$(BUILD)/scan.inputs: FORCE
	$(call hash_inputs,scan,$(SCAN_INPUTS))

$(BUILD)/place.inputs: FORCE
	$(call hash_inputs,place,$(PLACE_INPUTS))

$(BUILD)/cts.inputs: FORCE
	$(call hash_inputs,cts,$(CTS_INPUTS))

$(BUILD)/grt.inputs: FORCE
	$(call hash_inputs,grt,$(GRT_INPUTS))

$(BUILD)/route.inputs: FORCE
	$(call hash_inputs,route,$(ROUTE_INPUTS))

$(BUILD)/extract.inputs: FORCE
	$(call hash_inputs,extract,$(EXTRACT_INPUTS))

$(BUILD)/eco.inputs: FORCE
	$(call hash_inputs,eco,$(ECO_INPUTS))

$(BUILD)/final.inputs: FORCE
	$(call hash_inputs,final,$(FINAL_INPUTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs $(BUILD)/floorplan.odb
	$(call run_stage,pdn,pdn)

$(BUILD)/scan.odb: $(BUILD)/scan.inputs $(BUILD)/pdn.odb
	$(call run_stage,scan,scan_swap)

$(BUILD)/place.odb: $(BUILD)/place.inputs $(BUILD)/scan.odb
	$(call run_stage,place,place)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs $(BUILD)/place.odb
	$(call run_stage,cts,cts)

$(BUILD)/grt.odb: $(BUILD)/grt.inputs $(BUILD)/cts.odb
	$(call run_stage,grt,grt)

$(BUILD)/route.odb: $(BUILD)/route.inputs $(BUILD)/grt.odb
	$(call run_stage,route,route)

# The ECO stage repairs the routed block on the parasitics that the extract
# stage wrote in a session of its own (routing record, section ECO route and
# the extractor).
$(BUILD)/route.spef: $(BUILD)/extract.inputs $(BUILD)/route.odb
	$(call run_stage,extract,extract)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs $(BUILD)/route.odb $(BUILD)/route.spef
	$(call run_stage,eco,eco)

# The final stage swaps threshold flavours on the ECO's routed block, timed on
# these parasitics
$(BUILD)/eco.spef: $(BUILD)/extract.inputs $(BUILD)/eco.odb
	$(call run_stage,extract_eco,extract,EXTRACT_STAGE=eco)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/final.inputs $(BUILD)/eco.odb $(BUILD)/eco.spef
	$(call run_stage,final,final)

# GDS: the final DEF streamed with the cells' layouts by the flow's own
# KLayout merge. The macro has an abstract only, so its cell stays empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

$(BUILD)/klayout.lyt: $(BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--reference-dir $(BUILD) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeregfile_32x46 klayout -zz -rd design_name=ibq -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 \
		|| { tail -n 20 $(BUILD)/gds.log; exit 1; }

# Hand-off views: GDS, abstract LEF, netlist, the SDC of each mode, and a
# timing model and SPEF at SS, TT and FF, each corner's model and each
# mode's SDC in an openroad session of its own (flow/views.tcl)
VIEWS := $(BUILD)/views
SDC_SHIFT ?= constraints/ibq_shift.sdc
VIEWS_INPUTS := flow/views.tcl flow/corners.tcl flow/platform.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(BUILD)/views.inputs: FORCE
	$(call hash_inputs,views,$(VIEWS_INPUTS))

# One session of flow/views.tcl: settings, log name
define run_view
	$(1) $(OPENROAD) flow/views.tcl > $(BUILD)/views_$(2).log 2>&1 || { tail -n 20 $(BUILD)/views_$(2).log; exit 1; }
endef

# The slow session writes the LEF and the netlist. A failed session fails
# the target, which .DELETE_ON_ERROR then removes.
$(VIEWS)/ibq.lef: $(BUILD)/views.inputs $(BUILD)/final.odb
	$(call run_view,VIEW=model CORNER=slow VIEW_SDC=$(SDC_FUNC),slow)
	$(call run_view,VIEW=model CORNER=typical VIEW_SDC=$(SDC_FUNC),typical)
	$(call run_view,VIEW=model CORNER=fast VIEW_SDC=$(SDC_FUNC),fast)
	$(call run_view,VIEW=sdc MODE=func VIEW_SDC=$(SDC_FUNC),func)
	$(call run_view,VIEW=sdc MODE=shift VIEW_SDC=$(SDC_SHIFT),shift)

$(VIEWS)/ibq.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEWS)/ibq.lef $(VIEWS)/ibq.gds

# Pin tables of the integration notes, read from the final DEF as it stands.
# The DEF is no prerequisite, so that the tables never start the flow.
.PHONY: pin-table
pin-table:
	python3 doc/gen_pin_table.py $(BUILD)/final.def doc/integration_pins.rst

# The views against each other and the final layout: pins against the pin
# plan and the die, ports of LEF, netlist and each mode's SDC, and the timing
# model of each corner against the final database, one corner a session.
# Every session runs, and any failure fails the target.
VIEW_CHECK_CORNERS := slow typical fast
.PHONY: check-views
check-views: $(VIEWS)/ibq.lef $(BUILD)/final.def $(BUILD)/final.odb
	@failed=0; \
	CHECK_PART=pins CHECK_LEF=$(VIEWS)/ibq.lef CHECK_DEF=$(BUILD)/final.def \
	  $(OPENROAD) checks/views.tcl || failed=$$((failed + 1)); \
	for mode in func shift; do \
	  CHECK_PART=ports CHECK_LEF=$(VIEWS)/ibq.lef CHECK_NETLIST=$(VIEWS)/ibq.v \
	    CHECK_SDC=$(VIEWS)/ibq_$$mode.sdc $(OPENROAD) checks/views.tcl || failed=$$((failed + 1)); \
	done; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  CHECK_PART=timing CHECK_CORNER=$$corner CHECK_DB=$(BUILD)/final.odb \
	    CHECK_LIBERTY=$(VIEWS)/ibq_$$corner.lib CHECK_SPEF=$(VIEWS)/ibq_$$corner.spef \
	    CHECK_SDC=$(VIEWS)/ibq_func.sdc CHECK_WORK=build/checks/views \
	    $(OPENROAD) checks/views.tcl || failed=$$((failed + 1)); \
	done; \
	echo "check-views: $$failed sessions failed"; \
	test $$failed -eq 0

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Sign-off runs
# The whole configuration in both modes at every corner, from the built
# layout, with its items recorded in runs/signoff.csv; then the project's own
# checks of what the command does not measure. Every step runs, and the
# summary line counts them.
signoff: $(BUILD)/final.gds $(BUILD)/final.spef
	@passed=0; failed=0; \
	for step in signoff-run own-checks; do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "signoff step $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff step $$step: failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(BUILD)/final.gds
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --out build/signoff --record

# The project's own checks on the final layout
OWN_CHECKS := scan-flush scan-shift-timing xcheck check-utilization check-slvt check-clock-skew check-through-bus bus-plan \
	check-views
own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "check $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "check $$step: failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-utilization: $(BUILD)/scan.odb $(BUILD)/final.odb
	CHECK_START_DB=$(BUILD)/scan.odb CHECK_DB=$(BUILD)/final.odb $(OPENROAD) checks/utilization.tcl

check-slvt: $(BUILD)/final.v
	CHECK_NETLIST=$(BUILD)/final.v $(OPENROAD) checks/slvt_share.tcl

check-clock-skew: $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/eco.odb
	CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_SC_PLAN=$(BUILD)/eco_sc_plan.txt \
		$(OPENROAD) checks/clock_skew.tcl

check-through-bus: $(BUILD)/final.v
	CHECK_NETLIST=$(BUILD)/final.v $(OPENROAD) checks/through_bus.tcl

bus-plan: $(BUILD)/final.odb
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) checks/bus_plan.tcl

# Each of the project's checks on a bad input, which it must fail
CASES := build/checks/cases
check-cases: $(BUILD)/scan.odb $(BUILD)/cts.odb $(NETLIST) $(VIEWS)/ibq.lef $(BUILD)/final.def $(BUILD)/final.odb
	@mkdir -p $(CASES)
	CASE_SOURCE=$(BUILD)/scan.odb CASE_OUTPUT=$(CASES)/utilization_wide_outline.odb \
		$(OPENROAD) tests/cases/utilization_wide_outline.tcl > $(CASES)/cases.log 2>&1
	CHECK_START_DB=$(CASES)/utilization_wide_outline.odb $(OPENROAD) checks/utilization.tcl \
		> $(CASES)/utilization.out 2>&1; test $$? -ne 0 && grep -q '^FAIL  starting utilization' $(CASES)/utilization.out
	CHECK_NETLIST=tests/cases/slvt_heavy.v $(OPENROAD) checks/slvt_share.tcl > $(CASES)/slvt_share.out 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL  SLVT share' $(CASES)/slvt_share.out
	CASE_SOURCE=$(BUILD)/cts.odb CASE_OUTPUT=$(CASES)/clock_skew_late_register.odb \
		$(OPENROAD) tests/cases/clock_skew_late_register.tcl >> $(CASES)/cases.log 2>&1
	CHECK_DB=$(CASES)/clock_skew_late_register.odb $(OPENROAD) checks/clock_skew.tcl > $(CASES)/clock_skew.out 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL  clk: register skew' $(CASES)/clock_skew.out
	CHECK_DB=$(BUILD)/cts.odb CHECK_SC_PLAN=tests/cases/clock_skew_sc_plan_late.txt $(OPENROAD) checks/clock_skew.tcl \
		> $(CASES)/clock_skew_sc_plan_late.out 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL  clk: late registers less their offsets' $(CASES)/clock_skew_sc_plan_late.out
	CASE_SOURCE=$(NETLIST) CASE_OUTPUT=$(CASES)/through_bus_broken.v \
		$(OPENROAD) tests/cases/through_bus_broken.tcl >> $(CASES)/cases.log 2>&1
	CHECK_NETLIST=$(CASES)/through_bus_broken.v $(OPENROAD) checks/through_bus.tcl > $(CASES)/through_bus.out 2>&1; \
		test $$? -ne 0 && grep -q 'after 1 flop,' $(CASES)/through_bus.out
	! tests/scan/run_scan_flush.sh --work $(CASES)/scan_cut --cut SE:5 $(SCAN_NETLIST)
	! tests/xcheck/run_xcheck.sh --work $(CASES)/xcheck_bad \
		--replace rtl/ibq_credit.sv=tests/cases/xcheck_credit_no_reset.sv
	tclsh tests/cases/bus_plan_cases.tcl
	test -f build/scan-timing/fast/ibq_fast.sdf || { echo "check-cases: run make scan-shift-timing first"; exit 1; }
	python3 tests/cases/scan_shift_late_clock.py --netlist $(SCAN_NETLIST) \
		--sdf build/scan-timing/fast/ibq_fast.sdf --out $(CASES)/scan_shift_late_clock.sdf
	! tests/scan/run_scan_shift_timing.sh --work $(CASES)/scan_shift_late_clock --corners fast \
		--sdf fast=$(CASES)/scan_shift_late_clock.sdf --sta fast=build/scan-timing/fast/sta.txt $(SCAN_NETLIST)
	tclsh tests/cases/views_pin_moved.tcl $(VIEWS)/ibq.lef $(CASES)/views_pin_moved.lef >> $(CASES)/cases.log 2>&1
	CHECK_PART=pins CHECK_LEF=$(CASES)/views_pin_moved.lef CHECK_DEF=$(BUILD)/final.def $(OPENROAD) checks/views.tcl \
		> $(CASES)/views.out 2>&1; test $$? -ne 0 \
		&& grep -qF 'FAIL  every pin on its planned edge (1 off: chk_data[0] on south, planned north)' $(CASES)/views.out
	tclsh tests/cases/views_model_shifted.tcl $(VIEWS)/ibq_slow.lib $(CASES)/views_model_shifted.lib >> $(CASES)/cases.log 2>&1
	CHECK_PART=timing CHECK_CORNER=slow CHECK_DB=$(BUILD)/final.odb CHECK_LIBERTY=$(CASES)/views_model_shifted.lib \
		CHECK_SPEF=$(VIEWS)/ibq_slow.spef CHECK_SDC=$(VIEWS)/ibq_func.sdc CHECK_WORK=$(CASES)/views_work \
		$(OPENROAD) checks/views.tcl > $(CASES)/views_model.out 2>&1; test $$? -ne 0 \
		&& grep -qE '^FAIL  slow: chk_data\[0\] setup, rise: model \S+, design \S+, difference \+20\.0 ps' $(CASES)/views_model.out

early: $(BUILD)/place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb --out build/signoff-early

bench:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# The bench with its coverage and mutants, as CI runs it. The goals are left
# to the whole run, since the outline's goals need the layout; the bench
# fails itself when a figure misses its bound.
bench-ci:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Scan flush through every chain of the final netlist, and the four-state
# simulation of the RTL from an unknown start
SCAN_NETLIST ?= $(BUILD)/final.v
scan-flush: $(SCAN_NETLIST)
	tests/scan/run_scan_flush.sh --work $(BUILD)/scan_flush $(SCAN_NETLIST)

# Scan shift of every chain of the final netlist with the delays of the routed
# parasitics at the fast and slow corners, at the shift period of 10 ns
.PHONY: scan-shift-timing
scan-shift-timing: $(SCAN_NETLIST) $(BUILD)/final.odb $(BUILD)/final.spef
	tests/scan/run_scan_shift_timing.sh --work build/scan-timing --db $(BUILD)/final.odb \
		--spef $(BUILD)/final.spef $(SCAN_NETLIST)

xcheck:
	tests/xcheck/run_xcheck.sh --work build/xcheck

# The cycle model's hand-worked cases
model-selftest:
	python3 model/ibq_model.py --selftest

# The placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# Continuous integration: every step runs, and the summary line counts them.
CI_STEPS := model-selftest xcheck bench-ci place check-floorplan early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci step $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci step $$step: failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) build/signoff-early build/signoff-bench build/signoff-ci

FORCE:

# A stage that fails leaves no checkpoint behind
.DELETE_ON_ERROR:
