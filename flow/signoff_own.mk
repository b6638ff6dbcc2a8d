# ============================================================================
# signoff_own.mk : own sign-off reports on the final layout
# ============================================================================

SHIFT_SDC ?= constraints/demod_shift.sdc

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------
# An empty SPEF means global-route parasitics, for a database that has not
# been through detailed routing (INPUT=$(BUILD)/grt/grt.odb SPEF=).
INPUT       ?= $(BUILD)/eco/final.odb
SPEF        ?= $(BUILD)/eco/final.spef
FLOORPLAN   ?= $(BUILD)/floorplan/floorplan.odb
OWN_REPORTS ?= $(BUILD)/signoff_own

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
SLACK_LIMIT_PS          ?= 0
CLOCK_INSERTION_PS      ?= clk_core 350 clk_half 420 clk_quarter 420
CLOCK_SKEW_PS           ?= 80
START_UTILIZATION_PCT   ?= 54
START_TOLERANCE_PCT     ?= 1

# Launch and capture clocks that must have paths in func mode. The pairs
# left out (clk_quarter to clk_half, aclk with the divided clocks) are still
# reported, but may have none.
SLACK_REQUIRED_PAIRS    ?= clk_core:clk_core clk_half:clk_half clk_quarter:clk_quarter \
                           aclk:aclk clk_core:clk_half clk_half:clk_core \
                           clk_core:clk_quarter clk_quarter:clk_core clk_half:clk_quarter \
                           aclk:clk_core clk_core:aclk

export SLACK_LIMIT_PS CLOCK_INSERTION_PS CLOCK_SKEW_PS START_UTILIZATION_PCT
export START_TOLERANCE_PCT SLACK_REQUIRED_PAIRS

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
# Each session loads one corner only, because with both corners loaded a
# divided clock takes its SS latency at FF as well. A session that stops
# leaves no part behind, so its failure is ignored here and the merge step
# that follows reports it.
define timing_session
-MODE=$(2) CORNER=$(3) SDC_FILE=$(if $(filter shift,$(2)),$(SHIFT_SDC),$(FUNC_SDC)) \
	  INPUT=$(INPUT) SPEF=$(SPEF) OUT_DIR=$(OWN_REPORTS) \
	  $(OPENROAD) -log $(OWN_REPORTS)/logs/$(basename $(notdir $(1)))_$(2)_$(3).log $(1)
endef

define merge_parts
INPUT=$(INPUT) SPEF=$(SPEF) OUT_DIR=$(OWN_REPORTS) $(OPENROAD) $(1)
endef

# ----------------------------------------------------------------------------
# Slack by clock pair
# ----------------------------------------------------------------------------
slack-pairs:
	@mkdir -p $(OWN_REPORTS)/logs $(OWN_REPORTS)/parts
	@rm -f $(OWN_REPORTS)/parts/slack_*
	$(call timing_session,scripts/slack_pairs.tcl,func,ss)
	$(call timing_session,scripts/slack_pairs.tcl,func,ff)
	$(call timing_session,scripts/slack_pairs.tcl,shift,ss)
	$(call timing_session,scripts/slack_pairs.tcl,shift,ff)
	$(call merge_parts,scripts/slack_pairs.tcl)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
clock-figures:
	@mkdir -p $(OWN_REPORTS)/logs $(OWN_REPORTS)/parts
	@rm -f $(OWN_REPORTS)/parts/clock_*
	$(call timing_session,scripts/clock_figures.tcl,func,ss)
	$(call timing_session,scripts/clock_figures.tcl,func,ff)
	$(call merge_parts,scripts/clock_figures.tcl)

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
utilization:
	@mkdir -p $(OWN_REPORTS)
	INPUT=$(INPUT) FLOORPLAN=$(FLOORPLAN) OUT_DIR=$(OWN_REPORTS) \
	  $(OPENROAD) scripts/utilization.tcl

.PHONY: slack-pairs clock-figures utilization
