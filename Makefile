# ============================================================================
# Makefile : build, check and hand-off targets of lsi
# ============================================================================

SHELL    := /bin/bash
SIGNOFF  ?= signoff
CONFIG   := signoff/lsi.toml

.PHONY: all ci bench early model gray-check signoff clean

all: place

# ---- flow stages -------------------------------------------------------------
include flow/flow.mk

# ---- own checks: reset, scan shift, skew, hand-off views ---------------------
include tests/own.mk
include tests/views.mk
include eco/eco.mk

# ---- function ----------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C models model

gray-check:
	$(MAKE) -C tests/gray check

# ---- early sign-off on the placed database ----------------------------------
early: build/lsi/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/lsi/3_place.odb --out build/signoff/early

# ---- continuous integration --------------------------------------------------
ci:
	bash .ci/checks

# ---- full sign-off -------------------------------------------------------------
# Release 1.1 and then revision B, its ECO. Revision B's stages read only
# release 1.1's routed database, so they run beside release 1.1's sign-off and
# own checks (the sign-off on 8 cores, the stages on their pinned 4 or 8
# threads); the two sides share no target. Revision B's sign-off and own
# checks follow. The own checks run whatever the command's verdict, and every
# verdict is kept.
SIGNOFF_LOGS := build/signoff-logs

signoff: final gds views-release
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/release.rc $(SIGNOFF_LOGS)/own.rc
	{ $(SIGNOFF) run $(CONFIG) -j 8; echo $$? > $(SIGNOFF_LOGS)/release.rc; \
	  $(MAKE) -k xcheck tgt-cone scan-sim skew-report views-check; echo $$? > $(SIGNOFF_LOGS)/own.rc; \
	} > $(SIGNOFF_LOGS)/release.log 2>&1 & \
	$(MAKE) eco1 eco1-gds eco1-views; built=$$?; \
	wait; cat $(SIGNOFF_LOGS)/release.log; \
	release=$$(cat $(SIGNOFF_LOGS)/release.rc 2>/dev/null || echo 1); \
	own=$$(cat $(SIGNOFF_LOGS)/own.rc 2>/dev/null || echo 1); \
	if [ $$built -eq 0 ]; then $(MAKE) eco-signoff; eco=$$?; else echo "revision B's stages failed"; eco=1; fi; \
	echo "release 1.1 sign-off $$release, own checks $$own; revision B stages $$built, sign-off and own checks $$eco"; \
	test $$release -eq 0 -a $$own -eq 0 -a $$eco -eq 0

clean:
	rm -rf build/lsi build/lsi_eco1 build/signoff
