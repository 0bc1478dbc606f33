# Hand-off views and their read-back by the tools that consume them

SIGNOFF_OUT ?= $(dir $(OUT_DIR))signoff/$(DESIGN)

# The views come from the final database and its sign-off run
HANDOFF_BUILD   ?= $(OUT_DIR)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_DIR     ?= $(HANDOFF_BUILD)/handoff
HANDOFF_BAD     ?= $(HANDOFF_BUILD)/handoff-bad
STA         ?= sta
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

export HANDOFF_DIR DESIGN OPENROAD STA KLAYOUT_PYTHON PYTHON3

# One tool session with its log; the build stops when it fails
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(2)"
	@$(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; echo "handoff: $(2) failed"; exit 1; }
endef

.PHONY: handoff handoff-bad

# The SPEF is the one that sign-off extracted and timed, so 'signoff run' on this database comes
# first. The SDC and Liberty sessions time the block on it.
handoff: $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/6_final.gds
	@test -n "$(KLAYOUT_PYTHON)" || { echo "PYTHON_EXE is not set: a Python with the klayout module is needed"; exit 1; }
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS)
	$(call handoff_session,$(PYTHON3) flow/handoff_spef.py $(HANDOFF_SIGNOFF) $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_DIR),spef)
	cp $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(call handoff_session,OUT_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=physical $(OPENROAD) -no_init -exit flow/handoff.tcl,physical)
	$(call handoff_session,OUT_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=sdc HANDOFF_MODE=func $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/handoff.tcl,sdc_func)
	$(call handoff_session,OUT_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=sdc HANDOFF_MODE=shift $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/handoff.tcl,sdc_shift)
	$(call handoff_session,OUT_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=sdc HANDOFF_MODE=capture $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/handoff.tcl,sdc_capture)
	$(call handoff_session,OUT_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=liberty HANDOFF_CORNER=slow $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/handoff.tcl,liberty_slow)
	$(call handoff_session,OUT_DIR=$(HANDOFF_BUILD) HANDOFF_STEP=liberty HANDOFF_CORNER=fast $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/handoff.tcl,liberty_fast)
	@rm -rf $(HANDOFF_DIR)/work
	scripts/handoff_readback.sh $(HANDOFF_DIR)
	@ls -l $(HANDOFF_DIR)
	@echo "handoff: every view was written and read back"

# Each read-back must reject a broken copy of its view. This target passes only when all of them do.
handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(KLAYOUT_PYTHON) scripts/handoff_break.py $(HANDOFF_DIR) $(HANDOFF_BAD)
