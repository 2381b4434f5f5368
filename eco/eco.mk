# ============================================================================
# eco.mk : revision C, the metal-only flag ECO on release 2.1
# ============================================================================

ECO_DIR     ?= build/lsi_eco2
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_LOGS    := $(ECO_DIR)/logs
ECO_OWN     := $(ECO_DIR)/own
ECO_CONFIG  := signoff/lsi_eco2.toml

# The bench patch joins the copy once it exists.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED  := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(SDC_FILES) $(wildcard flow/*.tcl flow/*.py) \
               $(wildcard tests/tgt_cone/Makefile tests/tgt_cone/*.tcl tests/tgt_cone/*.py) \
               $(wildcard tests/rdc/Makefile tests/rdc/*.tcl tests/rdc/*.py)
ECO_SCRIPTS := eco/eco_map.py eco/eco_stage.tcl
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_OUTPUTS := $(addprefix $(ECO_DIR)/6_final.,odb def v sdc spef)
ECO_ENV     := LSI_BUILD=$(abspath $(ECO_DIR)) RELEASE_BUILD=$(abspath $(FLOW_DIR)) ECO_SRC=$(abspath $(ECO_SRC))

.PHONY: eco2-src eco2-synth eco2 eco2-gds views-eco2 eco2-bench eco2-signoff eco2-own
.PHONY: no-path-eco2 xcheck-eco2 tgt-cone-eco2 rdc-eco2 scan-sim-eco2 skew-report-eco2 views-check-eco2 spare-check-eco2

eco2-src:   $(ECO_DIR)/design.json
eco2-synth: $(ECO_DIR)/1_synth.v
eco2:       $(ECO_DIR)/6_final.odb
eco2-gds:   $(ECO_DIR)/6_final.gds
views-eco2: $(ECO_DIR)/views/lsi.lef

$(ECO_STAMPS)/src:   $(ECO_COPIED) $(ECO_PATCHES) eco/design_json.py eco/eco.mk FORCE ; $(stamp)
$(ECO_STAMPS)/synth: $(ECO_DIR)/design.json $(RTL_FILES) eco/rtl.patch flow/synth.tcl $(SETTINGS) FORCE ; $(stamp)
$(ECO_STAMPS)/stage: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(wildcard $(FLOW_DIR)/spares.list) \
                     $(ECO_DIR)/1_synth.v $(ECO_SCRIPTS) $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
$(ECO_STAMPS)/gds:   $(ECO_DIR)/6_final.odb flow/gds.py FORCE ; $(stamp)
$(ECO_STAMPS)/views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds flow/views.tcl $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)

# ---- patched copy ------------------------------------------------------------
# The release's sources, constraints and flow scripts are copied and patched.
# Scripts run from the copy read its sources and constraints, and a second
# design file points sign-off at the copy from the project's root.
$(ECO_DIR)/design.json: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SRC) > $@

# ---- synthesis of the patched RTL --------------------------------------------
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth
	mkdir -p $(ECO_LOGS)
	LSI_BUILD=$(abspath $(ECO_DIR)) $(YOSYS) -c $(ECO_SRC)/flow/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }

# ---- ECO stage on the release's routed database ------------------------------
# Reads RELEASE_BUILD/6_final.odb, .def and spares.list and LSI_BUILD/1_synth.v,
# and writes LSI_BUILD/6_final.odb, .def, .v, .sdc and .spef. The spare map
# runs first. Old outputs are removed, so a stage
# that stops, or leaves one out, leaves nothing for the later targets to take
# as built.
# The spare list is written by a stage of the release, so it is taken as found
# once that database is built, and a missing list stops the stage.
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/stage
	@test -s $(FLOW_DIR)/spares.list || { echo "ECO FAIL no spare list at $(FLOW_DIR)/spares.list"; exit 1; }
	rm -f $(ECO_OUTPUTS)
	mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) eco/eco_map.py --release $(FLOW_DIR)/6_final.v --patched $(ECO_DIR)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --tcl $(ECO_DIR)/eco_map.tcl > $(ECO_LOGS)/eco_map.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_map.log; exit 1; }
	$(ECO_ENV) $(OPENROAD) -no_splash -exit eco/eco_stage.tcl > $(ECO_LOGS)/6_final.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final.log; rm -f $(ECO_OUTPUTS); exit 1; }
	@for file in $(ECO_OUTPUTS); do test -s $$file || { echo "ECO FAIL the stage wrote no $$file"; rm -f $(ECO_OUTPUTS); exit 1; }; done

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.sdc $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/gds
	LSI_BUILD=$(abspath $(ECO_DIR)) $(PYTHON_EXE) flow/gds.py > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }

$(ECO_DIR)/views/lsi.lef: $(ECO_STAMPS)/views
	LSI_BUILD=$(abspath $(ECO_DIR)) $(OPENROAD) -no_splash -exit $(ECO_SRC)/flow/views.tcl > $(ECO_LOGS)/views.log 2>&1 || { tail -20 $(ECO_LOGS)/views.log; exit 1; }

# ---- function of revision C --------------------------------------------------
eco2-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco2-bench

# ---- own checks of revision C ------------------------------------------------
# The release's checks, run on revision C's database, its patched sources and
# its netlists, each writing under ECO_OWN. The skew report's unjudged
# comparison after the tree is the release's, since the ECO has no tree stage.
eco2-own:
	$(MAKE) -k no-path-eco2 xcheck-eco2 tgt-cone-eco2 rdc-eco2 scan-sim-eco2 skew-report-eco2 views-check-eco2 spare-check-eco2

no-path-eco2:
	$(MAKE) no-path NOPATH_DB=$(ECO_DIR)/6_final.odb NOPATH_SDC_DIR=$(ECO_SRC)/constraints

xcheck-eco2: $(ECO_DIR)/1_synth.v
	$(MAKE) -C tests/xcheck check ROOT=$(abspath $(ECO_SRC)) BUILD=$(abspath $(ECO_OWN))/xcheck
	$(MAKE) -C tests/xcheck check-netlist ROOT=$(abspath $(ECO_SRC)) BUILD=$(abspath $(ECO_OWN))/xcheck \
	  NETLIST=$(abspath $(ECO_DIR))/1_synth.v

tgt-cone-eco2: $(ECO_DIR)/design.json
	$(MAKE) -C $(ECO_SRC)/tests/tgt_cone check BUILD=$(abspath $(ECO_OWN))/tgt_cone

rdc-eco2: $(ECO_DIR)/design.json
	$(MAKE) -C $(ECO_SRC)/tests/rdc check BUILD=$(abspath $(ECO_OWN))/rdc

# The database is named, so that the release's tree linked beside it is
# never taken for revision C's stitched database.
scan-sim-eco2:
	@test -f $(ECO_DIR)/6_final.odb || { echo "SCAN FAIL no database at $(ECO_DIR)/6_final.odb"; exit 1; }
	$(MAKE) -C tests/scan check FLOW=$(abspath $(ECO_DIR)) DB=$(abspath $(ECO_DIR))/6_final.odb BUILD=$(abspath $(ECO_OWN))/scan

skew-report-eco2:
	@test -f $(ECO_DIR)/6_final.odb || { echo "SKEW FAIL no database at $(ECO_DIR)/6_final.odb"; exit 1; }
	ln -sfn $(abspath $(FLOW_DIR))/4_cts.odb $(ECO_DIR)/4_cts.odb
	$(MAKE) skew-report OWN_FLOW=$(ECO_DIR)

views-check-eco2:
	$(MAKE) views-check VIEWS_FLOW=$(ECO_DIR) VIEWS_SIGNOFF=build/signoff/lsi_eco2 BUILD=$(abspath $(ECO_OWN))/views

# The ECO stage's own spare list leaves out the spares it used and gives the
# revision field's new value, so the release's list would fail here.
spare-check-eco2:
	$(MAKE) spare-check OWN_FLOW=$(ECO_DIR) SPARE_DIR=$(ECO_OWN)/spares

# ---- sign-off of revision C --------------------------------------------------
# The own checks run whatever the command's verdict, and both verdicts are kept.
eco2-signoff: eco2 eco2-gds views-eco2
	$(SIGNOFF) run $(ECO_CONFIG) -j 8; level=$$?; \
	$(MAKE) -k eco2-own; own=$$?; \
	echo "revision C: sign-off $$level, own checks $$own"; \
	test $$level -eq 0 -a $$own -eq 0
