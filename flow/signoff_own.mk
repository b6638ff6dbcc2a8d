# ============================================================================
# signoff_own.mk : own sign-off reports on the final layout
# ============================================================================

SHIFT_SDC ?= constraints/demod_shift.sdc

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------
# An empty SPEF means global-route parasitics, for a database that has not
# been through detailed routing (INPUT=$(BUILD)/grt/grt.odb SPEF=).
INPUT       ?= $(FINAL_DIR)/final.odb
SPEF        ?= $(FINAL_DIR)/final.spef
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

# The first SRAM clock pin of a copy of the SS part is put 1 ps over its
# clock's insertion limit, and the merge of the copy must fail and name it.
CLOCK_FAIL := $(OWN_REPORTS)/clock_fail

clock-figures-fails:
	@test -f $(OWN_REPORTS)/parts/clock_ss.txt || { echo "CHECK FAIL: no clock_ss part, run make clock-figures"; exit 1; }
	@rm -rf $(CLOCK_FAIL)
	@mkdir -p $(CLOCK_FAIL)/parts
	@cp $(OWN_REPORTS)/parts/clock_ss.txt $(OWN_REPORTS)/parts/clock_ff.txt $(CLOCK_FAIL)/parts
	@awk -v limits="$(CLOCK_INSERTION_PS)" -v moved=$(CLOCK_FAIL)/moved_pin.txt ' \
	  BEGIN { count = split(limits, words, " "); for (i = 1; i < count; i += 2) limit[words[i]] = words[i + 1] } \
	  $$1 == "sram" && !done && ($$2 in limit) { \
	    $$4 = sprintf("%.1f", limit[$$2] + 1); name = $$3; gsub(/[{}]/, "", name); print name > moved; done = 1 \
	  } \
	  { print }' $(OWN_REPORTS)/parts/clock_ss.txt > $(CLOCK_FAIL)/parts/clock_ss.txt
	@pin=$$(cat $(CLOCK_FAIL)/moved_pin.txt 2>/dev/null); \
	if [ -z "$$pin" ]; then echo "CHECK FAIL: no SRAM clock pin was moved"; exit 1; fi; \
	INPUT=$(INPUT) SPEF=$(SPEF) OUT_DIR=$(CLOCK_FAIL) $(OPENROAD) scripts/clock_figures.tcl > /dev/null; \
	status=$$?; \
	grep -F "FAIL  $$pin " $(CLOCK_FAIL)/clock_figures.rpt; \
	if [ $$status -ne 0 ] && grep -q -F "FAIL  $$pin insertion at ss " $(CLOCK_FAIL)/clock_figures.rpt; then \
	  echo "CLOCK FIGURES FAIL AS EXPECTED: exit status $$status, $$pin reported"; \
	else \
	  echo "CHECK FAIL: the clock figures did not fail for $$pin (exit status $$status)"; exit 1; \
	fi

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
SPARE_FAIL      := $(OWN_REPORTS)/spare_fail
SPARE_LIST_FAIL := $(OWN_REPORTS)/spare_list_fail

# Spares used by a metal-only patch, as listed by the metal-only ECO stage
# (USED_SPARES=build/demod/metal_eco/NAME/used_spares.txt). Empty for a
# layout without one.
USED_SPARES ?=

spare-map: $(OWN_REPORTS)/spare_map.csv

$(OWN_REPORTS)/spare_map.csv: $(INPUT) $(USED_SPARES) scripts/spare_map.tcl
	@mkdir -p $(OWN_REPORTS)/logs
	INPUT=$(INPUT) USED_SPARES=$(USED_SPARES) OUT_FILE=$@ \
	  $(OPENROAD) -log $(OWN_REPORTS)/logs/spare_map.log scripts/spare_map.tcl

check-spares:
	@mkdir -p $(OWN_REPORTS)/logs
	@rm -f $(OWN_REPORTS)/spares.rpt $(OWN_REPORTS)/spare_units.txt
	$(OPENROAD) -log $(OWN_REPORTS)/logs/unit_bins_test.log scripts/unit_bins_test.tcl
	INPUT=$(INPUT) TABLE=$(OWN_REPORTS)/spare_units.txt \
	  $(OPENROAD) -log $(OWN_REPORTS)/logs/spare_units.log scripts/unit_table.tcl
	INPUT=$(INPUT) UNIT_TABLE=$(OWN_REPORTS)/spare_units.txt REPORT=$(OWN_REPORTS)/spares.rpt \
	  USED_SPARES=$(USED_SPARES) \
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
	  USED_SPARES=$(USED_SPARES) \
	  $(OPENROAD) -log $(SPARE_FAIL)/logs/check_spares.log scripts/check_spares.tcl > /dev/null; \
	status=$$?; \
	grep '^CHECK FAIL' $(SPARE_FAIL)/spares.rpt; \
	if [ $$status -ne 0 ] && grep -q "^CHECK FAIL: grid point $$cluster " $(SPARE_FAIL)/spares.rpt; then \
	  echo "SPARE CHECK FAILS AS EXPECTED: exit status $$status, grid point of $$cluster reported"; \
	else \
	  echo "CHECK FAIL: the spare check did not fail for the missing cluster $$cluster (exit status $$status)"; \
	  exit 1; \
	fi

# The clusters at the centres of four grid points nearest to registers of
# u_sync are taken out of a copy of the database, which leaves that unit the
# density of the grid points alone. The check must fail on the copy and name
# u_sync's density.
SPARE_DENSITY_FAIL := $(OWN_REPORTS)/spare_density_fail

check-spares-density-fails:
	@rm -rf $(SPARE_DENSITY_FAIL)
	@mkdir -p $(SPARE_DENSITY_FAIL)/logs
	INPUT=$(INPUT) OUTPUT=$(SPARE_DENSITY_FAIL)/dropped.odb DROP_UNIT=u_sync \
	  $(OPENROAD) -log $(SPARE_DENSITY_FAIL)/logs/spare_drop.log scripts/spare_drop.tcl
	INPUT=$(SPARE_DENSITY_FAIL)/dropped.odb TABLE=$(SPARE_DENSITY_FAIL)/spare_units.txt \
	  $(OPENROAD) -log $(SPARE_DENSITY_FAIL)/logs/spare_units.log scripts/unit_table.tcl
	@INPUT=$(SPARE_DENSITY_FAIL)/dropped.odb UNIT_TABLE=$(SPARE_DENSITY_FAIL)/spare_units.txt \
	  REPORT=$(SPARE_DENSITY_FAIL)/spares.rpt USED_SPARES=$(USED_SPARES) \
	  $(OPENROAD) -log $(SPARE_DENSITY_FAIL)/logs/check_spares.log scripts/check_spares.tcl > /dev/null; \
	status=$$?; \
	grep '^CHECK FAIL' $(SPARE_DENSITY_FAIL)/spares.rpt; \
	if [ $$status -ne 0 ] && grep -q "^CHECK FAIL: u_sync has .* clusters per 1000 um2, fewer than" $(SPARE_DENSITY_FAIL)/spares.rpt; then \
	  echo "SPARE CHECK FAILS AS EXPECTED: exit status $$status, the density of u_sync reported"; \
	else \
	  echo "CHECK FAIL: the spare check did not fail for the density of u_sync (exit status $$status)"; \
	  exit 1; \
	fi

# Two copies of the used-spare list are checked against the same database:
# one without its first spare, and one with a spare of that spare's cluster
# added that the list leaves out. Each must make the check fail and name
# that spare. The added spare is free only if the list itself is right, and
# a wrong list makes this target fail as well.
check-spares-used-fails:
	@if [ -z "$(USED_SPARES)" ]; then \
	  echo "CHECK FAIL: USED_SPARES is empty, so there is no used-spare list to alter"; exit 1; \
	fi
	@if [ ! -f "$(USED_SPARES)" ]; then echo "CHECK FAIL: no used-spare list $(USED_SPARES)"; exit 1; fi
	@rm -rf $(SPARE_LIST_FAIL)
	@mkdir -p $(SPARE_LIST_FAIL)/logs

	@used=$$(awk -F'\t' 'NR > 1 && NF { print $$1; exit }' $(USED_SPARES)); \
	if [ -z "$$used" ]; then echo "CHECK FAIL: $(USED_SPARES) lists no used spare"; exit 1; fi; \
	awk -F'\t' -v name="$$used" 'NR == 1 || $$1 != name' $(USED_SPARES) > $(SPARE_LIST_FAIL)/left_out.txt; \
	free=; \
	for kind in buf xor aoi oai delay nand nor inv; do \
	  if ! cut -f1 $(USED_SPARES) | grep -qx "$${used%_*}_$${kind}0"; then free=$${used%_*}_$${kind}0; break; fi; \
	done; \
	if [ -z "$$free" ]; then echo "CHECK FAIL: every spare tried in the cluster of $$used is on the list"; exit 1; fi; \
	cell=$$(printf '%s\n' $(SPARE_CELLS) | awk -v kind=$$kind 'previous == kind { print; exit } { previous = $$0 }'); \
	{ awk 1 $(USED_SPARES); printf '%s\t%s\t%s\n' "$$free" "$$cell" "free spare listed as used"; } \
	  > $(SPARE_LIST_FAIL)/added.txt; \
	echo "$$used left out: $(SPARE_LIST_FAIL)/left_out.txt"; \
	echo "$$free added: $(SPARE_LIST_FAIL)/added.txt"

	INPUT=$(INPUT) TABLE=$(SPARE_LIST_FAIL)/spare_units.txt \
	  $(OPENROAD) -log $(SPARE_LIST_FAIL)/logs/spare_units.log scripts/unit_table.tcl

	@used=$$(awk -F'\t' 'NR > 1 && NF { print $$1; exit }' $(USED_SPARES)); \
	free=$$(tail -n 1 $(SPARE_LIST_FAIL)/added.txt | cut -f1); \
	result=0; \
	for case in left_out added; do \
	  INPUT=$(INPUT) UNIT_TABLE=$(SPARE_LIST_FAIL)/spare_units.txt REPORT=$(SPARE_LIST_FAIL)/$$case.rpt \
	    USED_SPARES=$(SPARE_LIST_FAIL)/$$case.txt \
	    $(OPENROAD) -log $(SPARE_LIST_FAIL)/logs/check_spares_$$case.log scripts/check_spares.tcl > /dev/null; \
	  status=$$?; \
	  if [ $$case = left_out ]; then \
	    spare=$$used; expected="$$used is in use but not on the used-spare list"; \
	  else \
	    spare=$$free; expected="$$free is on the used-spare list, but its inputs are all tied"; \
	  fi; \
	  grep -s '^CHECK FAIL' $(SPARE_LIST_FAIL)/$$case.rpt; \
	  if [ $$status -ne 0 ] && grep -q "^CHECK FAIL: $$expected" $(SPARE_LIST_FAIL)/$$case.rpt; then \
	    echo "$$case: exit status $$status, $$spare reported"; \
	  else \
	    echo "CHECK FAIL: the spare check did not fail for $$spare in $$case.txt (exit status $$status)"; \
	    result=1; \
	  fi; \
	done; \
	if [ $$result -eq 0 ]; then echo "SPARE LIST CHECK FAILS AS EXPECTED"; fi; \
	exit $$result

.PHONY: slack-pairs clock-figures clock-figures-fails utilization check-spares check-spares-fails check-spares-density-fails check-spares-used-fails spare-map
