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
	@rm -f $(OWN_REPORTS)/parts/slack_* $(OWN_REPORTS)/parts/ports_*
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The spare check needs the unit of every cell, which unit_table.tcl gives
# in a session of its own on the same database.
SPARE_FAIL := $(OWN_REPORTS)/spare_fail

spare-map: $(OWN_REPORTS)/spare_map.csv

$(OWN_REPORTS)/spare_map.csv: $(INPUT) scripts/spare_map.tcl
	@mkdir -p $(OWN_REPORTS)/logs
	INPUT=$(INPUT) OUT_FILE=$@ $(OPENROAD) -log $(OWN_REPORTS)/logs/spare_map.log scripts/spare_map.tcl

check-spares:
	@mkdir -p $(OWN_REPORTS)/logs
	@rm -f $(OWN_REPORTS)/spares.rpt $(OWN_REPORTS)/spare_units.txt
	INPUT=$(INPUT) TABLE=$(OWN_REPORTS)/spare_units.txt \
	  $(OPENROAD) -log $(OWN_REPORTS)/logs/spare_units.log scripts/unit_table.tcl
	INPUT=$(INPUT) UNIT_TABLE=$(OWN_REPORTS)/spare_units.txt REPORT=$(OWN_REPORTS)/spares.rpt \
	  $(OPENROAD) -log $(OWN_REPORTS)/logs/check_spares.log scripts/check_spares.tcl

# One cluster is taken out of a copy of the database, and the check must
# fail on the copy and name that cluster's grid point.
check-spares-fails:
	@rm -rf $(SPARE_FAIL)
	@mkdir -p $(SPARE_FAIL)/logs
	INPUT=$(INPUT) OUTPUT=$(SPARE_FAIL)/dropped.odb \
	  $(OPENROAD) -log $(SPARE_FAIL)/logs/spare_drop.log scripts/spare_drop.tcl
	INPUT=$(SPARE_FAIL)/dropped.odb TABLE=$(SPARE_FAIL)/spare_units.txt \
	  $(OPENROAD) -log $(SPARE_FAIL)/logs/spare_units.log scripts/unit_table.tcl
	@cluster=$$(sed -n 's/^spare_drop: removed \([^ ]*\) .*/\1/p' $(SPARE_FAIL)/logs/spare_drop.log); \
	if [ -z "$$cluster" ]; then echo "CHECK FAIL: spare_drop.tcl removed no cluster"; exit 1; fi; \
	INPUT=$(SPARE_FAIL)/dropped.odb UNIT_TABLE=$(SPARE_FAIL)/spare_units.txt REPORT=$(SPARE_FAIL)/spares.rpt \
	  $(OPENROAD) -log $(SPARE_FAIL)/logs/check_spares.log scripts/check_spares.tcl > /dev/null; \
	status=$$?; \
	grep '^CHECK FAIL' $(SPARE_FAIL)/spares.rpt; \
	if [ $$status -ne 0 ] && grep -q "^CHECK FAIL: grid point $$cluster " $(SPARE_FAIL)/spares.rpt; then \
	  echo "SPARE CHECK FAILS AS EXPECTED: exit status $$status, grid point of $$cluster reported"; \
	else \
	  echo "CHECK FAIL: the spare check did not fail for the missing cluster $$cluster (exit status $$status)"; \
	  exit 1; \
	fi

.PHONY: slack-pairs clock-figures utilization check-spares check-spares-fails spare-map
