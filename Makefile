# ============================================================================
# Makefile : Botevgrad-DEMOD build
# ============================================================================

include flow/config.mk

DESIGN     := demod
BUILD      := build/$(DESIGN)
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC   := constraints/demod_func.sdc

# Released layout
FINAL_DIR  ?= $(BUILD)/eco
INPUT      ?= $(FINAL_DIR)/final.odb
SPEF       ?= $(FINAL_DIR)/final.spef

LIB_GROUPS  = AO_$(1)VT_SS_nldm_211120.lib.gz INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
              OA_$(1)VT_SS_nldm_211120.lib.gz SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
              SEQ_$(1)VT_SS_nldm_220123.lib
SS_LIBS    := $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call LIB_GROUPS,$(vt))))
FF_LIBS    := $(subst _SS_,_FF_,$(SS_LIBS))
DFF_LIB    := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_TAGS))VT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LEFS  := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

PYTHON_EXE ?= python3
YOSYS      := yosys
OPENROAD   := openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_TCL   := flow/load.tcl

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS FF_LIBS MACRO_LIBS DFF_LIB
export MACROS VT_TAGS THREADS DONT_USE ABC_DELAY_PS SCAN_EXCLUDE
export CORE_UTILIZATION CORE_SIZE_UM CORE_ASPECT CORE_MARGIN_UM SITE
export MACRO_HALO_UM BANK_SOUTH_UM BANK_CHANNEL_UM HISTORY_WEST_UM SOUTH_CHANNEL_UM
export BUFFER_ROOM_UM TAP_DISTANCE_UM
export PIN_ORDER PIN_LAYER_WEST PIN_LAYER_SOUTH PIN_GROUP_GAP
export PLACE_DENSITY MAX_FANOUT SLEW_MARGIN_PCT PORT_BUFFER CLOCK_GROUP_UM CLOCK_GROUP MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_BOUNDS SPARE_PREFIX SPARE_PITCH_UM SPARE_SPAN_UM SPARE_TIE SPARE_TIE_LOADS SPARE_CELLS SPARE_FLOP_CLOCKS SPARE_DENSE_UNITS
export SCAN_CHAINS SCAN_STRIP_UM SCAN_PORT_BUFFER SCAN_LOCKUP

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan macros pins pdn place stitch reports early check-floorplan flow clean-flow FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns only when the checksums of its input files or the values of
# its own settings change, so touching a file without changing it, or
# changing another stage's setting, rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(PLATFORM_DIR) $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
flow: place reports

synth: $(BUILD)/synth/demod.v
$(BUILD)/synth/inputs.md5: FORCE
	$(call stamp,design.json $(RTL_FILES) flow/synth.tcl,$(VT_TAGS) $(DONT_USE) $(ABC_DELAY_PS) $(MACROS))
$(BUILD)/synth/demod.v: $(BUILD)/synth/inputs.md5
	STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" CELL_LIBS="$(SS_LIBS)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

floorplan: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/floorplan/inputs.md5: $(BUILD)/synth/demod.v FORCE
	$(call stamp,$(BUILD)/synth/demod.v $(FLOW_TCL) flow/floorplan.tcl,$(CORE_UTILIZATION) $(CORE_SIZE_UM) $(CORE_ASPECT) $(CORE_MARGIN_UM) $(SITE) $(BANK_SOUTH_UM) $(MACRO_HALO_UM))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/synth/demod.v $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

scan: $(BUILD)/scan/scan.odb
$(BUILD)/scan/inputs.md5: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan/floorplan.odb $(FLOW_TCL) flow/scan.tcl,$(SCAN_EXCLUDE))
$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/floorplan/floorplan.odb $(OPENROAD) -log $(@D)/scan.log flow/scan.tcl

macros: $(BUILD)/macros/macros.odb
$(BUILD)/macros/inputs.md5: $(BUILD)/scan/scan.odb FORCE
	$(call stamp,$(BUILD)/scan/scan.odb $(FLOW_TCL) flow/macros.tcl,$(MACRO_HALO_UM) $(BANK_SOUTH_UM) $(BANK_CHANNEL_UM) $(HISTORY_WEST_UM) $(SOUTH_CHANNEL_UM) $(BUFFER_ROOM_UM) $(TAP_DISTANCE_UM) $(VT_TAGS))
$(BUILD)/macros/macros.odb: $(BUILD)/macros/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/scan/scan.odb $(OPENROAD) -log $(@D)/macros.log flow/macros.tcl

pins: $(BUILD)/pins/pins.odb
$(BUILD)/pins/inputs.md5: $(BUILD)/macros/macros.odb FORCE
	$(call stamp,$(BUILD)/macros/macros.odb $(FLOW_TCL) flow/pins.tcl $(PIN_ORDER),$(PIN_LAYER_WEST) $(PIN_LAYER_SOUTH) $(PIN_GROUP_GAP) $(SOUTH_CHANNEL_UM))
$(BUILD)/pins/pins.odb: $(BUILD)/pins/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/macros/macros.odb $(OPENROAD) -log $(@D)/pins.log flow/pins.tcl

pdn: $(BUILD)/pdn/pdn.odb
$(BUILD)/pdn/inputs.md5: $(BUILD)/pins/pins.odb FORCE
	$(call stamp,$(BUILD)/pins/pins.odb $(FLOW_TCL) flow/pdn.tcl,$(MACROS) $(MACRO_HALO_UM))
$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/pins/pins.odb $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

place: $(BUILD)/place/placed.odb
$(BUILD)/place/inputs.md5: $(BUILD)/pdn/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn/pdn.odb $(FLOW_TCL) flow/place.tcl flow/port_buffers.tcl flow/spares.tcl $(if $(PLACE_BOUNDS),flow/place_bounds.tcl) $(FUNC_SDC),$(PLACE_DENSITY) $(MAX_FANOUT) $(SLEW_MARGIN_PCT) $(PORT_BUFFER) $(CLOCK_GROUP_UM) $(CLOCK_GROUP) $(MACRO_HALO_UM) $(BUFFER_ROOM_UM) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_BOUNDS) $(SPARE_PREFIX) $(SPARE_PITCH_UM) $(SPARE_SPAN_UM) $(SPARE_TIE) $(SPARE_TIE_LOADS) $(SPARE_CELLS) $(SPARE_FLOP_CLOCKS) $(SPARE_DENSE_UNITS))
$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/pdn/pdn.odb SDC_FILE=$(FUNC_SDC) $(OPENROAD) -log $(@D)/place.log flow/place.tcl

stitch: $(BUILD)/stitch/stitched.odb
$(BUILD)/stitch/inputs.md5: $(BUILD)/place/placed.odb FORCE
	$(call stamp,$(BUILD)/place/placed.odb $(FLOW_TCL) flow/stitch.tcl,$(SCAN_CHAINS) $(SCAN_STRIP_UM) $(SCAN_PORT_BUFFER) $(SCAN_LOCKUP))
$(BUILD)/stitch/stitched.odb: $(BUILD)/stitch/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/place/placed.odb $(OPENROAD) -log $(@D)/stitch.log flow/stitch.tcl

# ----------------------------------------------------------------------------
# Placed-stage timing and checks
# ----------------------------------------------------------------------------
reports: $(BUILD)/reports/timing.rpt
$(BUILD)/reports/inputs.md5: $(BUILD)/place/placed.odb FORCE
	$(call stamp,$(BUILD)/place/placed.odb $(FLOW_TCL) flow/report.tcl $(FUNC_SDC),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(BUILD)/reports/timing.rpt: $(BUILD)/reports/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/place/placed.odb SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -log $(@D)/report.log flow/report.tcl

check-floorplan: $(BUILD)/place/placed.odb
	PLACED=$(BUILD)/place/placed.odb FLOORPLAN=$(BUILD)/floorplan/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/place/placed.odb
	signoff run signoff/demod.toml --early $(BUILD)/place/placed.odb --out build/flow/early

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# CI gate on the placed database
# ----------------------------------------------------------------------------
# A constraint that matches nothing is only a warning in OpenSTA, so the log
# of the read is searched for it here.
CHECK_SDC ?= $(FUNC_SDC)

check-placed: $(BUILD)/place/placed.odb
	@mkdir -p $(BUILD)/check
	STAGE_DIR=$(BUILD)/check INPUT=$(BUILD)/place/placed.odb SDC_FILE=$(CHECK_SDC) \
	  $(OPENROAD) -log $(BUILD)/check/check_placed.log scripts/check_placed.tcl
	@if grep -E "STA-[0-9]+\] [a-z_ ]+ '[^']*' not found" $(BUILD)/check/check_placed.log; then \
	  echo "CHECK FAIL: the SDC names an object that does not exist"; exit 1; fi

check-chains: $(BUILD)/stitch/stitched.odb
	@mkdir -p $(BUILD)/check
	STAGE_DIR=$(BUILD)/check INPUT=$(BUILD)/stitch/stitched.odb \
	  $(OPENROAD) scripts/check_chains.tcl

# The tree stage re-orders the chains, and later stages only add buffers
# ahead of scan inputs, so these databases must trace to its chain report.
check-chains-cts check-chains-final: check-chains-%:
	@mkdir -p $(BUILD)/check/$*
	STAGE_DIR=$(BUILD)/check/$* INPUT=$(CHAIN_DB_$*) \
	  $(OPENROAD) scripts/check_chains.tcl
	@cmp -s $(BUILD)/check/$*/check_chains.rpt $(BUILD)/cts/chains.rpt || \
	  { echo "CHECK FAIL: $(CHAIN_DB_$*) differs from $(BUILD)/cts/chains.rpt"; exit 1; }

CHAIN_DB_cts   := $(BUILD)/cts/cts.odb
CHAIN_DB_final := $(INPUT)
check-chains-cts: $(CHAIN_DB_cts)
check-chains-final: $(CHAIN_DB_final)

# The block specification allows at most 28% of the cells in SLVT.
SLVT_LIMIT_PCT := 28

vt-share: $(BUILD)/place/placed.odb
	INPUT=$(BUILD)/place/placed.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(OPENROAD) scripts/vt_share.tcl

# ----------------------------------------------------------------------------
# Unit tests and own simulations
# ----------------------------------------------------------------------------
unit:
	python3 tests/unit/ingest_test.py
	python3 tests/unit/slicer_test.py
	python3 tests/unit/packer_test.py
	python3 tests/unit/run_sync.py
	python3 tests/unit/sync_silence_test.py
	python3 tests/unit/sync_foreign_test.py
	python3 tests/unit/sync_refill_test.py
	python3 tests/unit/coherent_test.py
	python3 tests/unit/run_equalizer.py --engines 3,4
	bash tests/unit/register_file.sh

own-checks:
	bash scripts/divider_phase.sh
	bash scripts/reset_xcheck.sh
	bash scripts/reset_window.sh
	bash scripts/scan_exit.sh
	python3 scripts/handoff_latency.py

cases-check:
	python3 model/make_cases.py --check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-function:
	signoff run signoff/demod.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/function

# The whole sign-off: every stage to GDS, then the command, then the
# project's own checks on the same build. An own check runs even when the
# command fails, and the target fails if either did.
signoff: pnr reports
	@status=0; \
	signoff run signoff/demod.toml --out build/signoff/demod || status=1; \
	$(MAKE) --no-print-directory -k signoff-own || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED (see above)"; fi; \
	exit $$status

signoff-own: own-checks unit \
             check-chains check-chains-final scan-shift-final divider-phase-final divider-phase-final-random vt-share-final \
             slack-pairs clock-figures clock-figures-fails utilization hold-buffers worst-paths \
             spare-map check-spares check-spares-fails check-spares-density-fails

# Count, chains and location of the hold buffers, against the release's
# limit on their number
HOLD_BUFFER_LIMIT := 3750

hold-buffers: $(INPUT)
	@mkdir -p $(BUILD)/signoff_own
	@INPUT=$(INPUT) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(OPENROAD) scripts/hold_buffers.tcl \
	  > $(BUILD)/signoff_own/hold_buffers.rpt 2>&1; status=$$?; \
	  cat $(BUILD)/signoff_own/hold_buffers.rpt; exit $$status

divider-phase-final: $(INPUT)
	sh scripts/divider_phase_netlist.sh $(INPUT)

# The same bench under Verilator, where every flop starts from a random
# value instead of X (seed 1), so the phase is also shown from one set of
# known start values.
divider-phase-final-random: $(INPUT)
	SIMULATOR=verilator OUTPUT_DIR=build/divider_phase_netlist_random \
	  sh scripts/divider_phase_netlist.sh $(INPUT)

vt-share-final: $(INPUT)
	INPUT=$(INPUT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(OPENROAD) scripts/vt_share.tcl

scan-shift-final: $(INPUT)
	bash scripts/scan_shift.sh $(INPUT) $(BUILD)/cts/chains.rpt

.PHONY: check-placed check-chains check-chains-cts check-chains-final vt-share unit own-checks cases-check signoff-function
.PHONY: signoff signoff-own
.PHONY: vt-share-final scan-shift-final divider-phase-final divider-phase-final-random hold-buffers

# The picture is drawn by KLayout from a DEF of the placed database, since
# the OpenROAD GUI needs a display.
picture: $(BUILD)/place/placed.odb
	@mkdir -p $(BUILD)/picture
	STAGE_DIR=$(BUILD)/picture INPUT=$(BUILD)/place/placed.odb \
	  $(OPENROAD) -log $(BUILD)/picture/def.log scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/placed.def doc/layout_placed.png \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

picture-final: $(INPUT)
	ROUTING=1 $(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DIR)/final.def doc/layout_final.png \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Synthesis leaves only the registers with their unit names, so every other
# cell is given a unit by a walk over the netlist before it is drawn.
picture-units: $(INPUT)
	@mkdir -p $(BUILD)/picture
	INPUT=$(INPUT) TABLE=$(BUILD)/picture/units.txt \
	  $(OPENROAD) -log $(BUILD)/picture/units.log scripts/unit_table.tcl
	$(PYTHON_EXE) scripts/unit_picture.py $(BUILD)/picture/units.txt doc/layout_units.png

.PHONY: picture picture-final picture-units
include flow/pnr.mk
include flow/scan_shift.mk
include flow/signoff_own.mk
include flow/handoff.mk
include flow/worst_paths.mk
include flow/ci.mk
