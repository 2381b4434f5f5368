# ============================================================================
# Makefile : four-state reset simulation of lsi
# ============================================================================

SHELL    := /bin/bash
ROOT     ?= ../..
BUILD    ?= $(ROOT)/build/own/xcheck
IVERILOG ?= iverilog
VVP      ?= vvp
TIMEOUT  ?= 600

RTL      := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json))
NETLIST  ?= $(ROOT)/build/lsi/1_synth.v

# kit models, read in place
CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS   := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: check check-netlist

# The verdict is the PASS line alone, so a failed compile, a crash or a
# time-out fails the target. The kit models' specify blocks draw one "sorry"
# per cell from Icarus, which is not used here and is filtered out.
define simulate
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/$(1).vvp $(BUILD)/$(1).log
	$(IVERILOG) -g2012 -DFUNCTIONAL $(3) -s xcheck_tb -o $(BUILD)/$(1).vvp $(2) xcheck_tb.sv $(MODELS) \
	  2>&1 | grep -v ': sorry: ' ; test $${PIPESTATUS[0]} -eq 0
	timeout $(TIMEOUT) $(VVP) -n $(BUILD)/$(1).vvp > $(BUILD)/$(1).log 2>&1 ; cat $(BUILD)/$(1).log
	@grep -q '^XCHECK PASS' $(BUILD)/$(1).log
endef

check:
	$(call simulate,rtl,$(RTL))

check-netlist:
	@test -f $(NETLIST) || { echo "XCHECK FAIL no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(BUILD)
	python3 port_wrapper.py $(NETLIST) lsi lsi_ports > $(BUILD)/lsi_ports.v
	$(call simulate,netlist,$(NETLIST) $(BUILD)/lsi_ports.v,-DDUT=lsi_ports)
