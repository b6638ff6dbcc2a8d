# ============================================================================
# pnr.mk : clock tree, routing, fill and GDS stages
# ============================================================================

export MIN_CLOCK_LAYER CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER
export CTS_CLUSTER_SIZE CTS_CLUSTER_UM CTS_LEAF_BUFFER CTS_DELAY_BUFFER CTS_BALANCE_PS CTS_BALANCE_MAX SRAM_CLOCK_LEVELS
export SRAM_CLOCK_PINS CLOCK_ROOT_SINKS SETUP_REPAIR_TNS HOLD_MARGIN_PS REPAIR_UTILIZATION
export SHIFT_HOLD_MARGIN_PS CLOCK_CELLS CLOCK_CELL_VT CTS_NETS HOLD_CELLS SCAN_ORDER_TOLERANCE_PS

SHIFT_SDC := constraints/demod_shift.sdc

CTS_SETTINGS = $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
               $(CTS_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_SIZE) \
               $(CTS_CLUSTER_UM) $(CTS_LEAF_BUFFER) $(CTS_DELAY_BUFFER) $(CTS_BALANCE_PS) $(CTS_BALANCE_MAX) \
               $(SRAM_CLOCK_PINS) $(SRAM_CLOCK_LEVELS) $(CLOCK_ROOT_SINKS) $(SETUP_REPAIR_TNS) $(HOLD_MARGIN_PS) $(REPAIR_UTILIZATION) \
               $(SHIFT_HOLD_MARGIN_PS) $(CLOCK_CELLS) $(CLOCK_CELL_VT) $(CTS_NETS) $(HOLD_CELLS) \
               $(SCAN_CHAINS) $(SCAN_ORDER_TOLERANCE_PS)

.PHONY: cts

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(BUILD)/cts/cts.odb
$(BUILD)/cts/inputs.md5: $(BUILD)/stitch/stitched.odb FORCE
	$(call stamp,$(BUILD)/stitch/stitched.odb $(FLOW_TCL) flow/cts.tcl flow/balance.tcl flow/scan_order.tcl flow/cts_repair.tcl flow/shift_hold.tcl flow/pnr_report.tcl $(FUNC_SDC) $(SHIFT_SDC),$(CTS_SETTINGS))
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/stitch/stitched.odb SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl
	STAGE_DIR=$(@D) INPUT=$(@D)/tree.odb SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -log $(@D)/balance.log flow/balance.tcl
	STAGE_DIR=$(@D) INPUT=$(@D)/balanced.odb SHIFT_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) -log $(@D)/scan_order.log flow/scan_order.tcl
	STAGE_DIR=$(@D) INPUT=$(@D)/ordered.odb SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -log $(@D)/cts_repair.log flow/cts_repair.tcl
	STAGE_DIR=$(@D) INPUT=$(@D)/func_repaired.odb SHIFT_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) -log $(@D)/shift_hold.log flow/shift_hold.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
export GRT_LAYER_ADJUST GRT_CONGESTION_ITERATIONS

GRT_SETTINGS = $(DONT_USE) $(MAX_FANOUT) $(SLEW_MARGIN_PCT) $(CLOCK_ROOT_SINKS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
               $(GRT_LAYER_ADJUST) $(GRT_CONGESTION_ITERATIONS) $(SETUP_REPAIR_TNS) \
               $(HOLD_MARGIN_PS) $(REPAIR_UTILIZATION) $(HOLD_CELLS)

grt: $(BUILD)/grt/grt.odb
$(BUILD)/grt/inputs.md5: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$(BUILD)/cts/cts.odb $(FLOW_TCL) flow/grt.tcl flow/pnr_report.tcl $(FUNC_SDC),$(GRT_SETTINGS))
$(BUILD)/grt/grt.odb: $(BUILD)/grt/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/cts/cts.odb SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -log $(@D)/grt.log flow/grt.tcl

# ----------------------------------------------------------------------------
# Detailed routing, fill and final views
# ----------------------------------------------------------------------------
export DRT_END_ITERATION FILL_CELLS

drt: $(BUILD)/final/final.odb
$(BUILD)/final/inputs.md5: $(BUILD)/grt/grt.odb FORCE
	$(call stamp,$(BUILD)/grt/grt.odb $(FLOW_TCL) flow/drt.tcl flow/pnr_report.tcl $(FUNC_SDC),$(CLOCK_ROOT_SINKS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(DRT_END_ITERATION) $(FILL_CELLS))
$(BUILD)/final/final.odb: $(BUILD)/final/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/grt/grt.odb SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -log $(@D)/drt.log flow/drt.tcl

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The last electrical and timing misses are repaired on extracted parasitics
# and only the touched nets are routed again: shift-mode hold first, in a
# session with the shift SDC, then the functional repairs and the route. Its outputs are the block's
# final views.
export SKEW_BUFFER SKEW_ROUNDS SKEW_STEP_PS SKEW_LIMIT_PS SKEW_LAUNCH_MARGIN_PS
export ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SHIFT_HOLD_MARGIN_PS ECO_BUFFER_PORTS ECO_UNROUTE_PINS ECO_SWAP_ROUNDS ECO_HOLD_GUARD_PS

eco: $(BUILD)/eco/final.odb
$(BUILD)/eco/inputs.md5: $(BUILD)/final/final.odb FORCE
	$(call stamp,$(BUILD)/final/final.odb $(BUILD)/final/final.spef $(FLOW_TCL) flow/eco_shift.tcl flow/eco.tcl flow/eco_run.sh flow/eco_swap.tcl flow/port_buffers.tcl flow/useful_skew.tcl flow/vt_swap.tcl flow/pnr_report.tcl $(FUNC_SDC) $(SHIFT_SDC),$(DONT_USE) $(ECO_SHIFT_HOLD_MARGIN_PS) $(ECO_BUFFER_PORTS) $(ECO_UNROUTE_PINS) $(PORT_BUFFER) $(ECO_SWAP_ROUNDS) $(ECO_HOLD_GUARD_PS) $(SKEW_BUFFER) $(SKEW_ROUNDS) $(SKEW_STEP_PS) $(SKEW_LIMIT_PS) $(SKEW_LAUNCH_MARGIN_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(SETUP_REPAIR_TNS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(REPAIR_UTILIZATION) $(HOLD_CELLS) $(DRT_END_ITERATION) $(FILL_CELLS))
$(BUILD)/eco/final.odb: $(BUILD)/eco/inputs.md5
	STAGE_DIR=$(@D) INPUT=$(BUILD)/final/final.odb SPEF=$(BUILD)/final/final.spef SHIFT_SDC=$(SHIFT_SDC) \
	  $(OPENROAD) -log $(@D)/eco_shift.log flow/eco_shift.tcl
	STAGE_DIR=$(@D) INPUT=$(@D)/shift_repaired.odb SPEF=$(BUILD)/final/final.spef SDC_FILE=$(FUNC_SDC) \
	  SHIFT_CELLS=$(@D)/shift_cells.txt OPENROAD="$(OPENROAD)" bash flow/eco_run.sh
	STAGE_DIR=$(@D) INPUT=$(@D)/routed.odb SPEF=$(@D)/final.spef SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) -log $(@D)/eco_swap.log flow/eco_swap.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
export CELL_GDS GDS_ALLOW_EMPTY

gds: $(BUILD)/eco/final.gds
$(BUILD)/eco/gds.md5: $(BUILD)/eco/final.odb FORCE
	$(call stamp,$(BUILD)/eco/final.def flow/gds.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS) $(GDS_ALLOW_EMPTY))
$(BUILD)/eco/final.gds: $(BUILD)/eco/gds.md5
	$(PYTHON_EXE) flow/gds.py $(BUILD)/eco/final.def $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

pnr: $(BUILD)/eco/final.gds

.PHONY: grt drt eco gds pnr
