# ============================================================================
# Makefile : exhaustive Gray pointer check at every buffer depth
# ============================================================================

ROOT     ?= ../..
BUILD    ?= $(ROOT)/build/gray
DEPTHS   ?= 6 7 8 9 10
IVERILOG ?= iverilog
VVP      ?= vvp
SOURCES  := $(ROOT)/rtl/eb_ptr.sv gray_tb.sv

.PHONY: check check-plain

# every depth must print its pass line
check:
	@mkdir -p $(BUILD)
	@failed=0; \
	for depth in $(DEPTHS); do \
	  rm -f $(BUILD)/gray_$$depth.log; \
	  $(IVERILOG) -g2012 -Pgray_tb.DEPTH=$$depth -o $(BUILD)/gray_$$depth.vvp $(SOURCES) || failed=1; \
	  timeout 60 $(VVP) -n $(BUILD)/gray_$$depth.vvp > $(BUILD)/gray_$$depth.log 2>&1; \
	  cat $(BUILD)/gray_$$depth.log; \
	  grep -q "^GRAY PASS depth $$depth " $(BUILD)/gray_$$depth.log || failed=1; \
	done; \
	test $$failed -eq 0

# the plain reflected counter must fail, so this target exits non-zero
check-plain:
	@mkdir -p $(BUILD)
	@failed=0; \
	for depth in $(DEPTHS); do \
	  rm -f $(BUILD)/plain_$$depth.log; \
	  $(IVERILOG) -g2012 -Pgray_tb.DEPTH=$$depth -o $(BUILD)/plain_$$depth.vvp $(SOURCES) || failed=1; \
	  timeout 60 $(VVP) -n $(BUILD)/plain_$$depth.vvp +plain > $(BUILD)/plain_$$depth.log 2>&1; \
	  cat $(BUILD)/plain_$$depth.log; \
	  grep -q "^GRAY PASS depth $$depth " $(BUILD)/plain_$$depth.log || failed=1; \
	done; \
	test $$failed -eq 0
