# ============================================================================
# flow.mk : flow stages of lsi, redone when their inputs' content changes
# ============================================================================

FLOW_DIR  ?= build/lsi
STAMPS    := $(FLOW_DIR)/stamps
LOGS      := $(FLOW_DIR)/logs
OPENROAD  ?= openroad
YOSYS     ?= yosys
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS  := flow/settings.tcl
FLOW_ENV  := LSI_BUILD=$(abspath $(FLOW_DIR))
KLAYOUT   ?= klayout
PYTHON_EXE ?= python3
SDC_FILES := constraints/lsi_func.sdc constraints/lsi_shift.sdc

.PHONY: synth floorplan macros pins scan pdn place report check-floorplan FORCE
.PHONY: cts groute route eco fix recover final gds picture views-release

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
macros:    $(FLOW_DIR)/2_2_macros.odb
pins:      $(FLOW_DIR)/2_3_pins.odb
scan:      $(FLOW_DIR)/2_4_scan.odb
pdn:       $(FLOW_DIR)/2_5_pdn.odb
place:     $(FLOW_DIR)/3_place.odb
report:    $(FLOW_DIR)/reports/3_place/summary.txt
cts:       $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts/summary.txt
groute:    $(FLOW_DIR)/5_1_groute.odb $(FLOW_DIR)/reports/5_1_groute/summary.txt
route:     $(FLOW_DIR)/5_route.odb
eco:       $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/reports/5_3_eco/summary.txt
recover:   $(FLOW_DIR)/5_4_recover.odb $(FLOW_DIR)/reports/5_4_recover/summary.txt
fix:       $(FLOW_DIR)/5_5_fix.odb $(FLOW_DIR)/reports/5_5_fix/summary.txt
final:     $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final/summary.txt
gds:       $(FLOW_DIR)/6_final.gds
picture:   doc/layout.png
views-release: $(FLOW_DIR)/views/lsi.lef

# ---- content stamps ----------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on new content and never on a new date.
# It holds the hashes alone, so a build folder reached by another path keeps
# its stamps.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(STAMPS)/synth:     $(FLOW_DIR)/synth_files.txt $(RTL_FILES) flow/synth.tcl $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/floorplan: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/macros:    $(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/pins:      $(FLOW_DIR)/2_2_macros.odb flow/pins.tcl $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/scan:      $(FLOW_DIR)/2_3_pins.odb flow/scan.tcl $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/pdn:       $(FLOW_DIR)/2_4_scan.odb flow/pdn.tcl $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/place_gp:  $(FLOW_DIR)/2_5_pdn.odb flow/place.tcl flow/spares.tcl constraints/lsi_func.sdc $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/place:     $(FLOW_DIR)/3_1_place_gp.odb flow/repair.tcl constraints/lsi_func.sdc $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/report:    $(FLOW_DIR)/3_place.odb flow/report.tcl $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/cts:       $(FLOW_DIR)/3_place.odb flow/cts.tcl constraints/lsi_func.sdc $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/groute:    $(FLOW_DIR)/4_cts.odb flow/route.tcl constraints/lsi_func.sdc $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/route:     $(FLOW_DIR)/5_1_groute.odb flow/route.tcl $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/eco:       $(FLOW_DIR)/5_route.odb flow/eco.tcl $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/recover:   $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/4_cts.odb flow/eco.tcl flow/fix.tcl flow/recover.tcl $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/fix:       $(FLOW_DIR)/5_4_recover.odb flow/eco.tcl flow/fix.tcl scripts/skew_report.tcl $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/final:     $(FLOW_DIR)/5_5_fix.odb flow/finish.tcl flow/eco.tcl flow/fix.tcl constraints/lsi_func.sdc $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/gds:       $(FLOW_DIR)/6_final.odb flow/gds.py FORCE ; $(stamp)
$(STAMPS)/picture:   $(FLOW_DIR)/6_final.def flow/picture.py FORCE ; $(stamp)
$(STAMPS)/views:     $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds flow/views.tcl $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/report_%:  $(FLOW_DIR)/%.odb flow/report.tcl $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
.PRECIOUS: $(STAMPS)/report_%

# Synthesis reads only the file list of design.json, so the bench's entries
# there leave it alone.
$(FLOW_DIR)/synth_files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---- stages ------------------------------------------------------------------
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	$(FLOW_ENV) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(FLOW_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_1_floorplan.log; exit 1; }

$(FLOW_DIR)/2_2_macros.odb: $(STAMPS)/macros
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/macros.tcl > $(LOGS)/2_2_macros.log 2>&1 || { tail -20 $(LOGS)/2_2_macros.log; exit 1; }

$(FLOW_DIR)/2_3_pins.odb: $(STAMPS)/pins
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/pins.tcl > $(LOGS)/2_3_pins.log 2>&1 || { tail -20 $(LOGS)/2_3_pins.log; exit 1; }

$(FLOW_DIR)/2_4_scan.odb: $(STAMPS)/scan
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/scan.tcl > $(LOGS)/2_4_scan.log 2>&1 || { tail -20 $(LOGS)/2_4_scan.log; exit 1; }

$(FLOW_DIR)/2_5_pdn.odb: $(STAMPS)/pdn
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/pdn.tcl > $(LOGS)/2_5_pdn.log 2>&1 || { tail -20 $(LOGS)/2_5_pdn.log; exit 1; }

$(FLOW_DIR)/3_1_place_gp.odb: $(STAMPS)/place_gp
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/place.tcl > $(LOGS)/3_1_place_gp.log 2>&1 || { tail -20 $(LOGS)/3_1_place_gp.log; exit 1; }

$(FLOW_DIR)/3_place.odb: $(STAMPS)/place
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/repair.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }

$(FLOW_DIR)/reports/3_place/summary.txt: $(STAMPS)/report
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/report.tcl > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }

$(FLOW_DIR)/5_1_groute.odb: $(STAMPS)/groute
	$(FLOW_ENV) ROUTE_STEP=global $(OPENROAD) -no_splash -exit flow/route.tcl > $(LOGS)/5_1_groute.log 2>&1 || { tail -20 $(LOGS)/5_1_groute.log; exit 1; }

$(FLOW_DIR)/5_route.odb: $(STAMPS)/route
	$(FLOW_ENV) ROUTE_STEP=detail $(OPENROAD) -no_splash -exit flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }

$(FLOW_DIR)/5_3_eco.odb: $(STAMPS)/eco
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || { tail -20 $(LOGS)/5_3_eco.log; exit 1; }

$(FLOW_DIR)/5_4_recover.odb: $(STAMPS)/recover
	$(FLOW_ENV) ECO_KIND=recover $(OPENROAD) -no_splash -exit flow/eco.tcl > $(LOGS)/5_4_recover.log 2>&1 || { tail -20 $(LOGS)/5_4_recover.log; exit 1; }

$(FLOW_DIR)/5_5_fix.odb: $(STAMPS)/fix
	$(FLOW_ENV) ECO_KIND=fix $(OPENROAD) -no_splash -exit flow/eco.tcl > $(LOGS)/5_5_fix.log 2>&1 || { tail -20 $(LOGS)/5_5_fix.log; exit 1; }

$(FLOW_DIR)/6_final.odb: $(STAMPS)/final
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }

$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds
	$(FLOW_ENV) $(PYTHON_EXE) flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# The final stage writes its DEF beside the database.
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb ;

doc/layout.png: $(STAMPS)/picture
	$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(FLOW_DIR)/6_final.def -rd png=$@ > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

$(FLOW_DIR)/views/lsi.lef: $(STAMPS)/views
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/views.tcl > $(LOGS)/views.log 2>&1 || { tail -20 $(LOGS)/views.log; exit 1; }

# ---- reports of the later stages -----------------------------------------------
$(FLOW_DIR)/reports/%/summary.txt: $(STAMPS)/report_%
	$(FLOW_ENV) REPORT_STAGE=$* $(OPENROAD) -no_splash -exit flow/report.tcl > $(LOGS)/report_$*.log 2>&1 || { tail -20 $(LOGS)/report_$*.log; exit 1; }

# ---- floorplan and scan targets ------------------------------------------------
check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --odb $(FLOW_DIR)/3_place.odb

FORCE:
