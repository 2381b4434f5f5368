# ============================================================================
# Makefile : target-port cone check of lsi
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/own/tgt_cone

.PHONY: check

check:
	@mkdir -p $(BUILD)
	CONE_JSON=$(BUILD)/lsi.json yosys -q -c cone.ys.tcl > $(BUILD)/yosys.log 2>&1 || { tail -20 $(BUILD)/yosys.log; exit 1; }
	python3 cone_check.py $(BUILD)/lsi.json
