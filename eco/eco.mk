# ============================================================================
# eco.mk : revision B, the control-port ECO on release 1.1
# ============================================================================

ECO_DIR     ?= build/lsi_eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/ctl_regs.patch eco/bench.patch eco/shift_sdc.patch
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_COPIED  := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(SDC_FILES) $(wildcard flow/*)
ECO_ENV     := LSI_BUILD=$(abspath $(ECO_DIR)) RELEASE_BUILD=$(abspath $(FLOW_DIR)) ECO_SRC=$(abspath $(ECO_SRC))

.PHONY: eco-src eco-synth eco1 eco1-gds eco1-views eco-bench eco-signoff eco-own

eco-src:   $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco1:      $(ECO_DIR)/6_final.odb
eco1-gds:  $(ECO_DIR)/6_final.gds
eco1-views: $(ECO_DIR)/views/lsi.lef

$(ECO_STAMPS)/eco_src:   $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk FORCE ; $(stamp)
$(ECO_STAMPS)/eco_synth: $(ECO_DIR)/design.json $(RTL_FILES) eco/ctl_regs.patch flow/synth.tcl $(SETTINGS) FORCE ; $(stamp)
$(ECO_STAMPS)/eco1:      $(FLOW_DIR)/6_final.odb $(ECO_DIR)/1_synth.v eco/lsi_eco1.tcl flow/eco.tcl flow/fix.tcl $(SDC_FILES) eco/shift_sdc.patch $(SETTINGS) FORCE ; $(stamp)
$(ECO_STAMPS)/eco1_gds:  $(ECO_DIR)/6_final.odb flow/gds.py FORCE ; $(stamp)
$(ECO_STAMPS)/eco1_views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds flow/views.tcl $(SDC_FILES) eco/shift_sdc.patch $(SETTINGS) FORCE ; $(stamp)

# ---- patched copy --------------------------------------------------------------
# The release's sources and flow scripts are copied and patched. Scripts run
# from the copy read its constraints, and a second design file points
# sign-off at the copy from the project's root.
$(ECO_DIR)/design.json: $(ECO_STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SRC) > $@

# ---- synthesis of the patched RTL ---------------------------------------------
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/eco_synth
	mkdir -p $(ECO_DIR)/logs
	LSI_BUILD=$(abspath $(ECO_DIR)) $(YOSYS) -c $(ECO_SRC)/flow/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }

# ---- ECO on the release's routed database ---------------------------------------
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/eco1
	mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) $(OPENROAD) -no_splash -exit eco/lsi_eco1.tcl > $(ECO_DIR)/logs/6_eco1.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_eco1.log; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/eco1_gds
	LSI_BUILD=$(abspath $(ECO_DIR)) $(PYTHON_EXE) flow/gds.py > $(ECO_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }

$(ECO_DIR)/views/lsi.lef: $(ECO_STAMPS)/eco1_views
	LSI_BUILD=$(abspath $(ECO_DIR)) $(OPENROAD) -no_splash -exit $(ECO_SRC)/flow/views.tcl > $(ECO_DIR)/logs/views.log 2>&1 || { tail -20 $(ECO_DIR)/logs/views.log; exit 1; }
