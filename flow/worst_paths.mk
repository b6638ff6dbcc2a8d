# ============================================================================
# worst_paths.mk : worst setup and hold paths with clock arrivals
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# INPUT, SPEF and OWN_REPORTS are shared with the own sign-off reports. An
# empty SPEF times on estimated wires of the kind named by ESTIMATE
# (placement for the tree stage, global_routing for the global route).
INPUT       ?= $(FINAL_DIR)/final.odb
SPEF        ?= $(FINAL_DIR)/final.spef
OWN_REPORTS ?= $(BUILD)/signoff_own
ESTIMATE    ?= global_routing

WORST_SETUP_COUNT ?= 10
WORST_HOLD_COUNT  ?= 5
# Instance names that flow/useful_skew.tcl gives its clock delay buffers
SKEW_BUFFER_NAMES ?= skew_buffer_*
# Registers whose worst setup path is reported as well, by full name
WATCH_REGISTERS   ?=

export ESTIMATE WORST_SETUP_COUNT WORST_HOLD_COUNT SKEW_BUFFER_NAMES WATCH_REGISTERS

# ----------------------------------------------------------------------------
# Sessions and merge
# ----------------------------------------------------------------------------
worst-paths:
	@mkdir -p $(OWN_REPORTS)/logs $(OWN_REPORTS)/parts
	@rm -f $(OWN_REPORTS)/parts/worst_*
	$(call timing_session,scripts/worst_paths.tcl,func,ss)
	$(call timing_session,scripts/worst_paths.tcl,func,ff)
	$(call timing_session,scripts/worst_paths.tcl,shift,ff)
	$(call merge_parts,scripts/worst_paths.tcl)

.PHONY: worst-paths
