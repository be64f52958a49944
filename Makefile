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

.PHONY: all synth floorplan pdn scan place check-floorplan early bench bench-ci model-selftest ci clean
all: place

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
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/report_util.tcl flow/platform.tcl $(SDC_FUNC)

define hash_inputs
	@mkdir -p $(BUILD)
	@{ sha256sum $(2) && echo "FLOW_HOME=$(FLOW_HOME)"; } > $(BUILD)/$(1).inputs.new
	@cmp -s $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs \
	  && rm $(BUILD)/$(1).inputs.new \
	  || mv $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs
endef

# Runs one stage's script, keeps its log and its wall time in seconds
define run_stage
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(2).tcl > $(BUILD)/$(1).log 2>&1; \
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

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs $(BUILD)/floorplan.odb
	$(call run_stage,pdn,pdn)

$(BUILD)/scan.odb: $(BUILD)/scan.inputs $(BUILD)/pdn.odb
	$(call run_stage,scan,scan_swap)

$(BUILD)/place.odb: $(BUILD)/place.inputs $(BUILD)/scan.odb
	$(call run_stage,place,place)

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb

# Sign-off runs
early: $(BUILD)/place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb --out build/signoff-early

bench:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# The bench with its coverage and mutants, as CI runs it
bench-ci:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,goals --out build/signoff-ci

# The cycle model's hand-worked cases
model-selftest:
	python3 model/ibq_model.py --selftest

# The placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# Continuous integration: every step runs, and the summary line counts them.
CI_STEPS := model-selftest bench-ci place check-floorplan early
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
