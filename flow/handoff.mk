# ============================================================================
# handoff.mk : views of the final block for the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------
# Every view is made from the final database of the build and its own
# sign-off reports. A build whose earlier stages are kept elsewhere is
# read without rebuilding them by marking the final views as old:
#   make handoff -o build/demod/eco/final.odb -o build/demod/eco/final.gds
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
FINAL        := $(BUILD)/eco
OWN_REPORTS  ?= $(BUILD)/signoff_own

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                 $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib \
                 $(HANDOFF)/$(DESIGN)_shift_ss.lib $(HANDOFF)/$(DESIGN)_shift_ff.lib $(HANDOFF_SDCS) \
                 $(HANDOFF)/$(DESIGN).pins $(HANDOFF)/$(DESIGN)_slack_pairs.rpt

handoff: $(HANDOFF)/readback.rpt

.PRECIOUS: $(HANDOFF_WORK)/latency_%.txt $(HANDOFF_WORK)/model_%.sdc

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
$(HANDOFF)/$(DESIGN).gds: $(FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).spef: $(FINAL)/final.odb
	@mkdir -p $(@D)
	cp $(FINAL)/final.spef $@

$(HANDOFF)/$(DESIGN).pins: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

# The per-pair report is made by make slack-pairs on the same database, and
# a report that did not pass is still copied, with its misses listed.
$(HANDOFF)/$(DESIGN)_slack_pairs.rpt: $(OWN_REPORTS)/slack_pairs.rpt
	@mkdir -p $(@D)
	@grep -q -E '^SLACK PAIRS (PASS|FAIL)$$' $< || { echo "$< is incomplete"; exit 1; }
	cp $< $@

# ----------------------------------------------------------------------------
# LEF abstract and netlist
# ----------------------------------------------------------------------------
$(HANDOFF)/$(DESIGN).lef: $(FINAL)/final.odb flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	INPUT=$< OUT_DIR=$(@D) $(OPENROAD) -log $(HANDOFF_WORK)/views.log flow/handoff_views.tcl

$(HANDOFF)/$(DESIGN).v: $(HANDOFF)/$(DESIGN).lef

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
# Port delays are written as numbers, so the clock arrival at the register
# that each mode's budgets count from is measured first. The arrivals at FF
# are about 100 ps shorter than at SS, so each mode gets one SDC per corner.
latency_mode = $(word 1,$(subst _, ,$*))
latency_corner = $(word 2,$(subst _, ,$*))

$(HANDOFF_WORK)/latency_%.txt: $(FINAL)/final.odb $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_latency.tcl
	@mkdir -p $(@D)
	INPUT=$< SPEF=$(FINAL)/final.spef SDC_FILE=constraints/$(DESIGN)_$(latency_mode).sdc \
	  CORNER=$(latency_corner) OUT_FILE=$@ \
	  $(OPENROAD) -log $(@D)/latency_$*.log flow/handoff_latency.tcl

$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/latency_%.txt flow/handoff_sdc.py
	$(PYTHON_EXE) flow/handoff_sdc.py constraints/$(DESIGN)_$(latency_mode).sdc $(latency_corner) $< $@

# The timing models are written from the same SDC without its driving
# cell, which write_timing_model would add to every arc.
$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_WORK)/latency_%.txt flow/handoff_sdc.py
	$(PYTHON_EXE) flow/handoff_sdc.py --no-driving-cell constraints/$(DESIGN)_$(latency_mode).sdc \
	  $(latency_corner) $< $@

# ----------------------------------------------------------------------------
# Liberty timing models
# ----------------------------------------------------------------------------
# One session for each corner: with both loaded, the FF model takes the SS
# clock-to-output and hides hold at the top level. The shift models time
# scan_en and scan_mode against scan_clk (handoff_model.tcl).
$(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib: $(HANDOFF)/$(DESIGN)_%.lib: \
    $(FINAL)/final.odb $(HANDOFF_WORK)/model_func_%.sdc flow/handoff_model.tcl
	@mkdir -p $(@D)
	MODE=func CORNER=$* INPUT=$< SPEF=$(FINAL)/final.spef SDC_FILE=$(HANDOFF_WORK)/model_func_$*.sdc \
	  OUT_FILE=$@ $(OPENROAD) -log $(HANDOFF_WORK)/model_func_$*.log flow/handoff_model.tcl

$(HANDOFF)/$(DESIGN)_shift_%.lib: $(FINAL)/final.odb $(HANDOFF_WORK)/model_shift_%.sdc flow/handoff_model.tcl
	@mkdir -p $(@D)
	MODE=shift CORNER=$* INPUT=$< SPEF=$(FINAL)/final.spef SDC_FILE=$(HANDOFF_WORK)/model_shift_$*.sdc \
	  OUT_FILE=$@ $(OPENROAD) -log $(HANDOFF_WORK)/model_shift_$*.log flow/handoff_model.tcl

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each view is read by the tool that consumes it, and any error, warning or
# missing object stops the target.
STA         := sta -no_init -no_splash -exit -threads $(THREADS)
MACRO_COUNT := 10
CHECK_ENV    = HANDOFF=$(HANDOFF) DESIGN=$(DESIGN) MACRO_COUNT=$(MACRO_COUNT)
CHECK_STEPS := lef netlist gds $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                 model_$(mode)_$(corner))) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                 flat_$(mode)_$(corner)))

# $(call openroad_check,PART): one OpenROAD step, failed by any warning in its log
define openroad_check
$(CHECK_ENV) STEP=$(1) $(OPENROAD) -log $(HANDOFF_WORK)/readback_$(1).log flow/handoff_check.tcl
	@! grep -E '\[(WARNING|ERROR) ' $(HANDOFF_WORK)/readback_$(1).log \
	  || { echo "handoff_check: $(1): warnings or errors in the log"; exit 1; }
endef

# $(call sta_check,PART,SETTINGS): one OpenSTA step, its log kept
define sta_check
$(CHECK_ENV) $(2) $(STA) flow/handoff_check.tcl > $(HANDOFF_WORK)/readback_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback_$(1).log; exit 1; }
endef

# The one SDC of each mode that earlier runs wrote is removed, so that no
# stale file lies beside the SDCs of each corner.
$(HANDOFF)/readback.rpt: $(HANDOFF_VIEWS) flow/handoff_check.tcl flow/handoff_gds.py
	@rm -f $@ $(HANDOFF_WORK)/readback_* $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
	$(call openroad_check,lef)
	$(call openroad_check,netlist)
	$(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF) $(DESIGN)
	$(call sta_check,model_func_ss,STEP=model MODE=func CORNER=ss)
	$(call sta_check,model_func_ff,STEP=model MODE=func CORNER=ff)
	$(call sta_check,model_shift_ss,STEP=model MODE=shift CORNER=ss)
	$(call sta_check,model_shift_ff,STEP=model MODE=shift CORNER=ff)
	$(call sta_check,flat_func_ss,STEP=flat MODE=func CORNER=ss)
	$(call sta_check,flat_func_ff,STEP=flat MODE=func CORNER=ff)
	$(call sta_check,flat_shift_ss,STEP=flat MODE=shift CORNER=ss)
	$(call sta_check,flat_shift_ff,STEP=flat MODE=shift CORNER=ff)
	@{ echo "Read-back of the hand-off views in $(HANDOFF)"; echo; \
	  cat $(foreach step,$(CHECK_STEPS),$(HANDOFF_WORK)/readback_$(step).txt); \
	  echo; echo "HANDOFF READBACK PASS"; } > $@
	@cat $@

.PHONY: handoff
