# ============================================================================
# config.mk : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
MACROS       := fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
THREADS      := 8

# The first flavour gives the flops, ties and clock buffers.
VT_TAGS      := L R SL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
# The mapper's target leaves out clock-to-output (about 100 ps), setup
# (24 ps), uncertainty (27 ps) and about a fifth for placed wires.
ABC_DELAY_PS    := 600

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
CORE_UTILIZATION := 0.54
# Core frozen at RTL freeze (54% of the frozen netlist); empty to recompute.
CORE_SIZE_UM     := 175.122 227.61
CORE_ASPECT      := 1.3
CORE_MARGIN_UM   := 2.16
SITE             := asap7sc7p5t

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Divider, reset synchronizers, every synchronizer's first stage and the
# reset flops stay off the chains. Shift or power-up contents then never show
# a unit reset released while rst_n is low.
SCAN_EXCLUDE := u_clock_reset/divider_count* u_clock_reset/divider_delay* u_clock_reset/u_*_sync/* \
                */u_*reset_sync/* */first_stage_reg \
                u_clock_reset/modem_hold_reg u_clock_reset/*_reset_reg \
                u_clock_reset/*u_copy/reset_reg

# ----------------------------------------------------------------------------
# Macros and taps
# ----------------------------------------------------------------------------
MACRO_HALO_UM    := 2.0
BANK_SOUTH_UM    := 55
BANK_CHANNEL_UM  := 12
HISTORY_WEST_UM  := 40
SOUTH_CHANNEL_UM := 8
BUFFER_ROOM_UM   := 4
TAP_DISTANCE_UM  := 25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
PIN_ORDER        := flow/demod.pins
PIN_LAYER_WEST   := M4
PIN_LAYER_SOUTH  := M5
PIN_GROUP_GAP    := 4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY    := 0.62
MAX_FANOUT       := 40
PORT_BUFFER      := BUFx12f_ASAP7_75t_SL
SLEW_MARGIN_PCT  := 20
CLOCK_GROUP_UM   := 12
CLOCK_GROUP      := u_clock_reset/u_*_gate/* u_clock_reset/u_*_mux/* \
                    u_clock_reset/u_core_buffer/* u_clock_reset/divider_count* \
                    u_clock_reset/divider_delay* u_clock_reset/u_divider_sync/*
# Placement clusters ahead of global placement (flow/place_bounds.tcl), as
# NAME=patterns entries; empty for none. Clusters of the sync channel
# records were tried for release 1.3 and lost setup at the tree stage (run
# record "release 1.3 build").
PLACE_BOUNDS     :=

# Spare cells for metal-only fixes. One cluster sits on each grid point of
# the standard-cell area, packed in rows of SPARE_SPAN_UM, its data inputs
# tied low through tie cells of at most SPARE_TIE_LOADS inputs each.
SPARE_PREFIX     := spare_
SPARE_PITCH_UM   := 20
SPARE_SPAN_UM    := 3
SPARE_TIE        := TIELOx1_ASAP7_75t_L
SPARE_TIE_LOADS  := 8
SPARE_CELLS      := inv INVx2_ASAP7_75t_L inv INVx2_ASAP7_75t_L \
                    nand NAND2x1_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L \
                    nor NOR2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L \
                    aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L \
                    xor XOR2x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L \
                    delay HB4xp67_ASAP7_75t_R \
                    flop SDFHx1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L
# Clock nets of the spare flops, one for each flop of a cluster
SPARE_FLOP_CLOCKS := core_clk half_clk
# Units whose grid squares get a second cluster at their centre
SPARE_DENSE_UNITS := u_equalizer u_coherent u_sync

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
SCAN_CHAINS     := 16
SCAN_STRIP_UM   := 4
SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_R
SCAN_LOCKUP     := DLLx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Tree buffers and the clock generation cells are SLVT, which took 45 ps off
# the mean register latency at SS against LVT.
MIN_CLOCK_LAYER    := M4
CTS_WIRE_LAYER     := M5
CTS_BUFFERS        := BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER    := BUFx12f_ASAP7_75t_SL
CLOCK_CELLS        := u_clock_reset/u_*_gate/u_cell u_clock_reset/u_*_mux/u_cell \
                      u_clock_reset/u_core_buffer/u_cell
CLOCK_CELL_VT      := SL
CTS_NETS           := core_clk half_clk quarter_clk axi_clk
# Leaves of 20 flops over 40 um reached 104 ps of clock slew at TT once
# routed, against 60 allowed.
CTS_CLUSTER_SIZE   := 16
CTS_CLUSTER_UM     := 25
# The leaf buffers carried 11 of the clock network's 14.6 mW in release 1.1
# as BUFx12f, at 28.8 ps worst clock slew at TT against 60 allowed. A
# BUFx6f draws half the internal power and loads its parent with half the
# input capacitance.
CTS_LEAF_BUFFER    := BUFx6f_ASAP7_75t_SL
CTS_DELAY_BUFFER   := BUFx4f_ASAP7_75t_SL
CTS_BALANCE_PS     := 15
CTS_BALANCE_MAX    := 16
SRAM_CLOCK_PINS    := clk rclk wclk
# Two levels above the leaf put every SRAM clock pin inside the span of the
# clk_half registers at the tree stage. Three put some of them 23 ps ahead
# of it, outside the domain's skew limit.
SRAM_CLOCK_LEVELS  := 2
# Chains are re-ordered on the balanced trees. A hop may rise by this much
# in clock arrival at FF, which also sets the window of leaves walked
# together.
SCAN_ORDER_TOLERANCE_PS := 3

# The divider and its synchronizer are clocked from the clk_core root ahead
# of the trees, so they are left out of the tree figures.
CLOCK_ROOT_SINKS   := u_clock_reset/divider_count* u_clock_reset/divider_delay* \
                      u_clock_reset/u_divider_sync/*

# Post-tree repair
SETUP_REPAIR_TNS   := 0
# The delay cells are barred by the platform's *xp* pattern everywhere but
# in hold repair, where one HB4xp67 gives about 2.6 times the delay of a
# BUFx2 at FF for 1.4 times its area.
HOLD_CELLS         := HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
# Hold margins of every stage build in the +6 ps at FF that a top level
# timing the block flat needs, plus 3 ps for the route of repaired nets.
HOLD_MARGIN_PS     := 9
REPAIR_UTILIZATION := 75
# Shift-mode hold repair after the functional one; the margin covers the
# change from placement to routed parasitics on the short chain links.
SHIFT_HOLD_MARGIN_PS := 15

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
GRT_LAYER_ADJUST          := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
GRT_CONGESTION_ITERATIONS := 50

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
DRT_END_ITERATION := 64
FILL_CELLS        := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                     DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                     DECAPx10_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The detailed route of the repaired nets takes a few ps of either slack.
# The hold margins, shift mode too, keep +6 ps at FF after it.
ECO_SETUP_MARGIN_PS      := 4
ECO_HOLD_MARGIN_PS       := 9
ECO_SHIFT_HOLD_MARGIN_PS := 9
ECO_BUFFER_PORTS   := scan_mode
ECO_SWAP_ROUNDS    := 8
ECO_HOLD_GUARD_PS  := 15
# Pins whose nets the repair stage routes afresh, because detailed route
# found no access point for them on the routed block (DRT-1231)
ECO_UNROUTE_PINS   := u_coherent/frequency[14][12]_reg/SE
# One BUFx2 adds about 20 ps at SS to a flop's clock. The limit keeps each
# domain inside the 80 ps skew of the block specification.
SKEW_BUFFER           := BUFx2_ASAP7_75t_R
SKEW_ROUNDS           := 3
SKEW_STEP_PS          := 20
SKEW_LIMIT_PS         := 70
SKEW_LAUNCH_MARGIN_PS := 10

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
CELL_GDS          := $(foreach vt,$(VT_TAGS),asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY   := fake.*
