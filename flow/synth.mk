# Synthesis stage, included by the top Makefile
#
# make synth                                  netlist of the RTL as written
# make synth WINDOW_BYTES=24 SYNTH_DIR=build/synth/window24
#                                             another window, in its own folder
# An empty WINDOW_BYTES keeps the RTL's default.

WINDOW_BYTES ?=
SYNTH_DIR ?= build/ibq
SYNTH_FILES := $(shell jq -r '.files[]' design.json)
SYNTH_SOURCES := flow/synth.tcl flow/synth_cells.sv rtl/ibq_clock_gate.sv design.json $(SYNTH_FILES)

# The netlist is redone when the content of a source or the window changes.
# A fresh checkout gives every file a new date, so the sources are compared
# by their hashes, which SYNTH_DIR/synth.inputs keeps.
$(SYNTH_DIR)/synth.inputs: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(SYNTH_SOURCES) && echo "WINDOW_BYTES=$(WINDOW_BYTES)" && echo "FLOW_HOME=$(FLOW_HOME)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth_stat.txt &: $(SYNTH_DIR)/synth.inputs
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(SYNTH_FILES)" WINDOW_BYTES=$(WINDOW_BYTES) \
		yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

.PHONY: synth
synth: $(SYNTH_DIR)/synth.v

FORCE:
