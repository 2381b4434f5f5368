# ============================================================================
# Makefile : scan shift simulation of the stitched netlist
# ============================================================================

SHELL    := /bin/bash
ROOT     ?= ../..
FLOW     ?= $(ROOT)/build/lsi
BUILD    ?= $(ROOT)/build/own/scan
OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP      ?= vvp
TIMEOUT  ?= 1200

# the latest database whose chains are stitched
DB       ?= $(firstword $(wildcard $(addprefix $(FLOW)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

# kit models, read in place
CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS   := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: check

# The verdict is the PASS line alone, so a missing database, a broken chain,
# a failed compile, a crash or a time-out fails the target. The kit models'
# specify blocks draw one "sorry" per cell from Icarus and are filtered out.
check:
	@test -n "$(DB)" || { echo "SCAN FAIL no stitched database in $(FLOW)"; exit 1; }
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/lsi_scan.v $(BUILD)/lsi_scan_delayed.v $(BUILD)/lsi_ports.v $(BUILD)/chains.svh \
	  $(BUILD)/scan.vvp $(BUILD)/scan.log
	@echo "scan netlist from $(DB)"
	SCAN_DB=$(abspath $(DB)) SCAN_NETLIST=$(abspath $(BUILD))/lsi_scan.v \
	  $(OPENROAD) -no_splash -exit write_netlist.tcl > $(BUILD)/write_netlist.log 2>&1
	python3 scan_netlist.py $(BUILD)/lsi_scan.v --header $(BUILD)/chains.svh --delayed $(BUILD)/lsi_scan_delayed.v
	python3 ../xcheck/port_wrapper.py $(BUILD)/lsi_scan_delayed.v lsi lsi_ports > $(BUILD)/lsi_ports.v
	$(IVERILOG) -g2012 -DFUNCTIONAL -I $(BUILD) -s scan_tb -o $(BUILD)/scan.vvp \
	  $(BUILD)/lsi_scan_delayed.v $(BUILD)/lsi_ports.v scan_tb.sv $(MODELS) \
	  2>&1 | grep -v ': sorry: ' ; test $${PIPESTATUS[0]} -eq 0
	timeout $(TIMEOUT) $(VVP) -n $(BUILD)/scan.vvp > $(BUILD)/scan.log 2>&1 ; cat $(BUILD)/scan.log
	@grep -q '^SCAN PASS' $(BUILD)/scan.log
