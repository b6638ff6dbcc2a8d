# ============================================================================
# metal_eco.mk : metal-only ECO on the spare cells
# ============================================================================
SPARE_PREFIX           ?= spare_
METAL_ECO_UNROUTE_PINS ?=

START ?= $(BUILD)/eco/final.odb
PATCH ?= $(RELEASE_PATCH)
METAL_ECO_DIR = $(BUILD)/metal_eco/$(basename $(notdir $(PATCH)))

export SPARE_PREFIX METAL_ECO_UNROUTE_PINS

ifeq ($(PATCH),)
$(error metal-eco: name the patch, PATCH=eco/NAME.tcl)
endif

# ----------------------------------------------------------------------------
# Patch, route and views
# ----------------------------------------------------------------------------
metal-eco: $(METAL_ECO_DIR)/metal_eco.rpt

$(METAL_ECO_DIR)/inputs.md5: $(PATCH) FORCE
	$(call stamp,$(START) $(PATCH) flow/metal_eco.tcl flow/metal_eco_edit.tcl flow/metal_eco_run.sh flow/metal_eco_timing.tcl flow/gds.py $(FUNC_SDC),$(SPARE_PREFIX) $(METAL_ECO_UNROUTE_PINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(DRT_END_ITERATION) $(FILL_CELLS) $(CELL_GDS) $(GDS_ALLOW_EMPTY))

# The start database is taken as it stands and is no prerequisite, so that
# make never rebuilds a release database or a copy of one. It is copied
# first, so that the stage never writes beside it.
$(METAL_ECO_DIR)/metal_eco.rpt: $(METAL_ECO_DIR)/inputs.md5
	find $(@D) -mindepth 1 ! -name inputs.md5 -delete
	cp $(START) $(@D)/start.odb
	STAGE_DIR=$(@D) INPUT=$(@D)/start.odb START=$(START) PATCH=$(PATCH) SDC_FILE=$(FUNC_SDC) \
	  OPENROAD="$(OPENROAD)" PYTHON_EXE=$(PYTHON_EXE) bash flow/metal_eco_run.sh > $(@D)/metal_eco_run.log 2>&1 || \
	  { tail -30 $(@D)/metal_eco_run.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Neutral patch
# ----------------------------------------------------------------------------
# Three register-to-register nets, chosen on the start database's own
# parasitics, each get a pair of spare inverters.
START_SPEF ?= $(basename $(START)).spef

neutral-pairs:
	@mkdir -p $(BUILD)/metal_eco
	STAGE_DIR=$(BUILD)/metal_eco INPUT=$(START) SPEF=$(START_SPEF) SDC_FILE=$(FUNC_SDC) \
	  PATCH=eco/neutral_pairs.tcl $(OPENROAD) -log $(BUILD)/metal_eco/select_pairs.log eco/select_pairs.tcl

.PHONY: metal-eco neutral-pairs
