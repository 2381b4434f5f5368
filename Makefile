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
# Release 1.1 and then revision B, its ECO. The own checks run whatever the
# command's verdict, and every verdict is kept.
signoff: final gds views-release
	$(SIGNOFF) run $(CONFIG); release=$$?; \
	$(MAKE) -k xcheck tgt-cone scan-sim skew-report views-check; own=$$?; \
	$(MAKE) eco-signoff; eco=$$?; \
	test $$release -eq 0 -a $$own -eq 0 -a $$eco -eq 0

clean:
	rm -rf build/lsi build/lsi_eco1 build/signoff
