# ============================================================================
# eco.mk : revision B, the control-port ECO on release 1.1
# ============================================================================

ECO_DIR     ?= build/lsi_eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/ctl_regs.patch eco/bench.patch eco/shift_sdc.patch
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_COPIED  := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(SDC_FILES) $(wildcard flow/*)
ECO_ENV     := LSI_BUILD=$(abspath $(ECO_DIR)) RELEASE_BUILD=$(abspath $(FLOW_DIR)) ECO_SRC=$(abspath $(ECO_SRC))

.PHONY: eco-src eco-synth eco1 eco1-gds eco1-views views eco-signoff eco-own no-path
.PHONY: eco-picture xcheck-eco tgt-cone-eco scan-sim-eco skew-report-eco views-check-eco

eco-src:   $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco1:      $(ECO_DIR)/6_final.odb
eco1-gds:  $(ECO_DIR)/6_final.gds
eco1-views: $(ECO_DIR)/views/lsi.lef

# The hand-off views are revision B's.
views:     $(ECO_DIR)/views/lsi.lef

$(ECO_STAMPS)/eco_src:   $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk FORCE ; $(stamp)
$(ECO_STAMPS)/eco_synth: $(ECO_DIR)/design.json $(RTL_FILES) eco/ctl_regs.patch flow/synth.tcl $(SETTINGS) FORCE ; $(stamp)
$(ECO_STAMPS)/patch:     $(FLOW_DIR)/6_final.odb $(ECO_DIR)/1_synth.v eco/eco_patch.py FORCE ; $(stamp)
$(ECO_STAMPS)/edit:      $(ECO_DIR)/eco_patch.tcl $(FLOW_DIR)/6_final.odb eco/lsi_eco1.tcl $(SDC_FILES) eco/shift_sdc.patch $(SETTINGS) FORCE ; $(stamp)
$(ECO_STAMPS)/fix:       $(ECO_DIR)/5_3_eco.odb flow/eco.tcl flow/fix.tcl $(SDC_FILES) eco/shift_sdc.patch $(SETTINGS) FORCE ; $(stamp)
$(ECO_STAMPS)/final:     $(ECO_DIR)/5_4_fix.odb flow/finish.tcl $(SDC_FILES) eco/shift_sdc.patch $(SETTINGS) FORCE ; $(stamp)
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
# The patch is computed from the release's final netlist, applied and routed
# by lsi_eco1.tcl, and repaired and finished by the release's own fix and
# finish stages, run from the copy so that they read revision B's constraints.
$(ECO_DIR)/eco_patch.tcl: $(ECO_STAMPS)/patch
	$(PYTHON_EXE) eco/eco_patch.py --release $(FLOW_DIR)/6_final.v --patched $(ECO_DIR)/1_synth.v \
	  --liberty $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --tcl $@ > $(ECO_DIR)/logs/eco_patch.log 2>&1 || { cat $(ECO_DIR)/logs/eco_patch.log; exit 1; }

$(ECO_DIR)/5_3_eco.odb: $(ECO_STAMPS)/edit
	$(ECO_ENV) $(OPENROAD) -no_splash -exit eco/lsi_eco1.tcl > $(ECO_DIR)/logs/5_3_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO_DIR)/5_4_fix.odb: $(ECO_STAMPS)/fix
	LSI_BUILD=$(abspath $(ECO_DIR)) ECO_KIND=fix $(OPENROAD) -no_splash -exit $(ECO_SRC)/flow/eco.tcl > $(ECO_DIR)/logs/5_4_fix.log 2>&1 || { tail -20 $(ECO_DIR)/logs/5_4_fix.log; exit 1; }

$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/final
	LSI_BUILD=$(abspath $(ECO_DIR)) $(OPENROAD) -no_splash -exit $(ECO_SRC)/flow/finish.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_final.log; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/eco1_gds
	LSI_BUILD=$(abspath $(ECO_DIR)) $(PYTHON_EXE) flow/gds.py > $(ECO_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }

$(ECO_DIR)/views/lsi.lef: $(ECO_STAMPS)/eco1_views
	LSI_BUILD=$(abspath $(ECO_DIR)) $(OPENROAD) -no_splash -exit $(ECO_SRC)/flow/views.tcl > $(ECO_DIR)/logs/views.log 2>&1 || { tail -20 $(ECO_DIR)/logs/views.log; exit 1; }

# ---- own checks of revision B ----------------------------------------------------
# The release's checks run on revision B's database, its patched sources and
# its constraints. The tree's database is the release's, for the skew report's
# unjudged comparison. The floorplan check reads a placed database, so
# revision B's chains are held by the scan simulation's chain lengths and by
# the ECO stage's own test of their spread.
NOPATH_DB      ?= $(ECO_DIR)/6_final.odb
NOPATH_SDC_DIR ?= $(ECO_SRC)/constraints

no-path:
	@test -f $(NOPATH_DB) || { echo "NOPATH FAIL no database at $(NOPATH_DB)"; exit 1; }
	@mkdir -p $(dir $(NOPATH_DB))reports
	@failed=0; \
	for mode in func shift; do \
	  report=$(dir $(NOPATH_DB))reports/no_path_$$mode.txt; \
	  rm -f $$report; \
	  NOPATH_DB=$(abspath $(NOPATH_DB)) NOPATH_SDC_DIR=$(abspath $(NOPATH_SDC_DIR)) NOPATH_MODE=$$mode \
	  NOPATH_REPORT=$$report timeout 1800 $(OPENROAD) -no_splash -exit scripts/no_path.tcl \
	    > $(dir $(NOPATH_DB))reports/no_path_$$mode.log 2>&1; \
	  if grep -q '^NOPATH PASS' $$report 2>/dev/null; then \
	    tail -1 $$report; \
	  else \
	    failed=1; \
	    grep -v '^  PATH' $$report 2>/dev/null || echo "NOPATH FAIL $$mode: no report, see the log"; \
	  fi; \
	done; \
	test $$failed -eq 0

eco-own: $(ECO_DIR)/6_final.odb
	ln -sfn $(abspath $(FLOW_DIR))/4_cts.odb $(ECO_DIR)/4_cts.odb
	rm -rf $(ECO_SRC)/tests && cp -r --parents tests/tgt_cone tests/xcheck $(ECO_SRC)
	$(MAKE) -k no-path xcheck-eco tgt-cone-eco scan-sim-eco skew-report-eco views-check-eco

xcheck-eco:
	$(MAKE) -C $(ECO_SRC)/tests/xcheck check ROOT=$(abspath $(ECO_SRC)) BUILD=$(abspath $(ECO_DIR))/own/xcheck
	$(MAKE) -C $(ECO_SRC)/tests/xcheck check-netlist ROOT=$(abspath $(ECO_SRC)) BUILD=$(abspath $(ECO_DIR))/own/xcheck \
	  NETLIST=$(abspath $(ECO_DIR))/1_synth.v

tgt-cone-eco:
	$(MAKE) -C $(ECO_SRC)/tests/tgt_cone check BUILD=$(abspath $(ECO_DIR))/own/tgt_cone

scan-sim-eco:
	$(MAKE) -C tests/scan check FLOW=$(abspath $(ECO_DIR)) BUILD=$(abspath $(ECO_DIR))/own/scan

skew-report-eco:
	$(MAKE) skew-report OWN_FLOW=$(ECO_DIR)

views-check-eco:
	$(MAKE) views-check VIEWS_FLOW=$(ECO_DIR)

# ---- sign-off of revision B ---------------------------------------------------------
eco-signoff: eco1 eco1-gds eco1-views
	$(SIGNOFF) run signoff/lsi_eco1.toml; status=$$?; \
	$(MAKE) -k eco-own && exit $$status

# ---- layout picture of revision B ---------------------------------------------------
eco-picture: $(ECO_DIR)/6_final.gds
	$(KLAYOUT) -zz -r flow/picture.py -rd gds=$(ECO_DIR)/6_final.gds -rd png=doc/layout.png > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }
