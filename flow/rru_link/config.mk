# ==========================================================================
# config.mk -- rru_link flow settings for OpenROAD-flow-scripts
# ==========================================================================

RRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(RRU_ROOT)/flow/rru_link

export DESIGN_NAME     = rru_link
export DESIGN_NICKNAME = rru_link
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------
DESIGN_JSON := $(RRU_ROOT)/designs/rru_link.json
export VERILOG_FILES ?= $(addprefix $(RRU_ROOT)/,$(shell python3 $(RRU_ROOT)/flow/common/design_files.py $(DESIGN_JSON) files))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(RRU_ROOT)/,$(shell python3 $(RRU_ROOT)/flow/common/design_files.py $(DESIGN_JSON) inc))
export RRU_SDC_FILE    = $(RRU_ROOT)/constraints/rru_link/flow.sdc
export RRU_VIEW_SDC_FILE = $(RRU_ROOT)/constraints/rru_link/view.sdc

# The flow copies its SDC into the results, where a relative source would
# fail, so it reads a one-line file that sources the constraints in place.
# The line names no checkout, so that a second checkout on the same work
# folder leaves its date alone.
export SDC_FILE = $(WORK_HOME)/flow.sdc
$(shell mkdir -p $(WORK_HOME); grep -qsx 'source $$::env(RRU_SDC_FILE)' $(SDC_FILE) || echo 'source $$::env(RRU_SDC_FILE)' > $(SDC_FILE))
export ABC_CLOCK_PERIOD_IN_PS = 1000

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(RRU_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Die twice as tall as wide, sized from the synthesized area
export PRE_FLOORPLAN_TCL  = $(BLOCK_DIR)/outline.tcl
export RRU_UTILIZATION    = 54
export RRU_DIE_ASPECT     = 2
export RRU_CORE_MARGIN    = 1.080
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export POST_FLOORPLAN_TCL = $(RRU_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY      = 0.62
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/io.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RRU_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RRU_ROOT)/flow/common/supply_connect.tcl
export PRE_DETAIL_PLACE_TCL = $(RRU_ROOT)/flow/common/place_repair.tcl
export RRU_SCAN_CHAINS    = core_clk rx_clk tx_clk ring_clk
# Repair works to 80% of the slew and capacitance limits, because run p4
# repaired to the limits exactly and its routed scan-enable nets reached
# 0.353 ns at SS against 0.32 ns.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
export PRE_CTS_TCL        = $(RRU_ROOT)/flow/common/cts_prepare.tcl
export RRU_BANK_MASTERS   = fakeram_256x128
export RRU_BANK_COUNT     = 2

# Tree cells chosen by core_clk insertion at SS after the tree. LVT BUFx16f
# with a BUFx24 root and ICGx2 LVT gates read 275.2 ps, where BUFx12 and
# ICGx1 RVT read 376.7 ps on the same placement. The trunk rule
# (RRU_CLOCK_NDR) stays off, because detailed routing kept about 550 Rect
# Only violations on M2 to M5 with it.
RRU_CLOCK_BUFFER          ?= BUFx16f_ASAP7_75t_L
RRU_CLOCK_ROOT            ?= BUFx24_ASAP7_75t_L
export RRU_CLOCK_GATE     ?= ICGx2_ASAP7_75t_L
export RRU_CLOCK_LAYER    ?= M5
export RRU_CLOCK_NDR      ?= 0
# Level balancing keeps the 35 clock-gated branches level with the free
# ones. CTS_ARGS replaces the flow's own arguments.
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -balance_levels \
                            -buf_list $(RRU_CLOCK_BUFFER) -root_buf $(RRU_CLOCK_ROOT)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(RRU_ROOT)/flow/common/cts_post.tcl
export HOLD_SLACK_MARGIN  = 10
# Bank clocks run 40 ps ahead of the registers to pay the banks' input hold.
export RRU_BANK_CLOCK_EARLY ?= 40

# --------------------------------------------------------------------------
# Routing and layout
# --------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(RRU_ROOT)/flow/common/grt_repair.tcl
# The retry bank view has no layout, so the bank stays a black box in the
# GDS.
export GDS_ALLOW_EMPTY    = fakeram_256x128

# --------------------------------------------------------------------------
# ECO round
# --------------------------------------------------------------------------
# Slow nets of more loads than this are split in halves.
export RRU_ECO_SPLIT_FANOUT ?= 64
