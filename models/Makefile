# ============================================================================
# Makefile : model checking of the checker link with Rumur
# ============================================================================

RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS := 2
LIMIT   := 300
BUILD   := $(abspath $(CURDIR)/../build/model)

MSG     := $(CURDIR)/link_msg.m
PIPE    := $(CURDIR)/link_pipe.m

.PHONY: model fault clean

# ---- passing runs ------------------------------------------------------------
model:
	$(call prove,msg,$(MSG),)
	$(call prove,pipe_eb8,$(PIPE),-DEB_DEPTH=8)
	$(call prove,pipe_eb6,$(PIPE),-DEB_DEPTH=6)
	$(call prove,pipe_eb10,$(PIPE),-DEB_DEPTH=10)
	$(call prove,pipe_eb7_late,$(PIPE),-DEB_DEPTH=7 -DBOTH_LATE)

# ---- broken variants and limits that must fail -------------------------------
fault:
	$(call refute,msg_sot_parity,$(MSG),-DSOT_ANY_PARITY,request compared with a record of its own cycle)
	$(call refute,msg_stale_start,$(MSG),-DSTALE_START,request compared with a record of its own cycle)
	$(call refute,pipe_plain_gray,$(PIPE),-DEB_DEPTH=6 -DPLAIN_GRAY,no EB_OVERFLOW)
	$(call refute,pipe_turn8,$(PIPE),-DTURN_LOW=8 -DTURN_HIGH=8,no OVERRUN)
	$(call refute,pipe_flag6,$(PIPE),-DFLAG_LIMIT=6,divergence flagged within the limit)
	$(call refute,pipe_eb6_late,$(PIPE),-DEB_DEPTH=6 -DBOTH_LATE,no EB_OVERFLOW)

clean:
	rm -rf $(BUILD)

# ---- build and run one verifier ----------------------------------------------
# $(1) run name, $(2) model, $(3) defines
define verifier
	@mkdir -p $(BUILD)/$(1)
	cpp -P -traditional-cpp -x c $(3) $(2) > $(BUILD)/$(1)/model.m
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1)/verifier.c $(BUILD)/$(1)/model.m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1)/verifier $(BUILD)/$(1)/verifier.c -lpthread
	@cd $(BUILD)/$(1) && { timeout $(LIMIT) ./verifier > run.log 2>&1; echo $$? > run.rc; }
endef

# The run must end with no error, within the time limit.
define prove
	$(call verifier,$(1),$(2),$(3))
	@printf '%-18s %s\n' $(1) "$$(grep -E 'states, [0-9]+ rules fired' $(BUILD)/$(1)/run.log | tr -s ' \t' ' ')"
	@test "$$(cat $(BUILD)/$(1)/run.rc)" = 0 && grep -q 'No error found' $(BUILD)/$(1)/run.log \
	  || { echo "$(1): FAILED (exit $$(cat $(BUILD)/$(1)/run.rc)), see $(BUILD)/$(1)/run.log"; exit 1; }
endef

# The run must stop on the named property, so a crash or time-out still fails.
define refute
	$(call verifier,$(1),$(2),$(3))
	@test "$$(cat $(BUILD)/$(1)/run.rc)" = 1 && grep -q 'failed: .*: $(4)$$' $(BUILD)/$(1)/run.log \
	  || { echo "$(1): expected a failure of '$(4)' (exit $$(cat $(BUILD)/$(1)/run.rc)), see $(BUILD)/$(1)/run.log"; exit 1; }
	@printf '%-18s fails as expected: %s\n' $(1) '$(4)'
endef
