# ==========================================================================
# config.mk -- rru_top flow settings for OpenROAD-flow-scripts
# ==========================================================================

RRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(RRU_ROOT)/flow/rru_top
LINK_RESULTS ?= $(RRU_ROOT)/build/flow_rru_link/results/asap7/rru_link/base

export DESIGN_NAME     = rru_top
export DESIGN_NICKNAME = rru_top
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------
DESIGN_JSON := $(RRU_ROOT)/designs/rru_top.json
export VERILOG_FILES ?= $(addprefix $(RRU_ROOT)/,$(shell python3 $(RRU_ROOT)/flow/common/design_files.py $(DESIGN_JSON) files))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(RRU_ROOT)/,$(shell python3 $(RRU_ROOT)/flow/common/design_files.py $(DESIGN_JSON) inc))
export RRU_SDC_FILE    = $(RRU_ROOT)/constraints/rru_top/flow.sdc

# The flow copies its SDC into the results, where a relative source would
# fail, so it reads a one-line file that sources the constraints in place.
# The line names no checkout, so that a second checkout on the same work
# folder leaves its date alone.
export SDC_FILE = $(WORK_HOME)/flow.sdc
$(shell mkdir -p $(WORK_HOME); grep -qsx 'source $$::env(RRU_SDC_FILE)' $(SDC_FILE) || echo 'source $$::env(RRU_SDC_FILE)' > $(SDC_FILE))
export ABC_CLOCK_PERIOD_IN_PS = 1000

# --------------------------------------------------------------------------
# Libraries, macros and the partition
# --------------------------------------------------------------------------
# The partition comes as the abstract that its own flow writes, from the
# database named by its ABSTRACT_SOURCE.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(LINK_RESULTS)/rru_link.lef
MACRO_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# Synthesis blackboxes the partition from its RTL, because the front end
# passes its parameter to every instance, which the view's cell lacks. The
# partition's own macro is named too, because its RTL stays in the file list
# and the front end elaborates it all the same.
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The partition's own layout goes into the top's GDS
export ADDITIONAL_GDS  = $(LINK_RESULTS)/6_final.gds
export SYNTH_BLACKBOXES = rru_link
export SYNTH_BLACKBOX_PARAMETERS = CROSSING_DEPTH
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LINK_RESULTS)/rru_link_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LINK_RESULTS)/rru_link_fast.lib

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(RRU_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
# The ingress's header write (go) settles after the tag pipeline's bitmap
# read, and the gate on the registers that it loads missed setup by up to
# 76 ps on run t2's early tree. With push1 and push_tag1 named as well,
# timing-driven placement stopped on RSZ-3006 (a port buffer held
# dont_touch on u_ring_node/_027_, run t3), so only push_state1 is named,
# as run t2 had it.
export RRU_LATE_ENABLE         = push_state1

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Eight partitions in a row with 9 um channels, a slice of 60 um above them,
# and 2.16 um between core and die, on the site and row grids.
LINK_SIZE     := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(LINK_RESULTS)/rru_link.lef 2>/dev/null)
LINK_WIDTH    := $(word 1,$(LINK_SIZE))
LINK_HEIGHT   := $(word 2,$(LINK_SIZE))
export RRU_LINK_WIDTH  = $(LINK_WIDTH)
export RRU_LINK_HEIGHT = $(LINK_HEIGHT)
export RRU_CHANNEL     = 9.0
export RRU_SLICE       = 60.0
export RRU_MARGIN      = 2.160
CORE_WIDTH    := $(shell echo "8 * $(LINK_WIDTH) + 7 * $(RRU_CHANNEL)" | bc -l)
CORE_HEIGHT   := $(shell echo "$(LINK_HEIGHT) + $(RRU_SLICE)" | bc -l)
export DIE_AREA  = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(RRU_MARGIN)" | bc -l) $(shell echo "$(CORE_HEIGHT) + 2 * $(RRU_MARGIN)" | bc -l)
export CORE_AREA = $(RRU_MARGIN) $(RRU_MARGIN) $(shell echo "$(CORE_WIDTH) + $(RRU_MARGIN)" | bc -l) $(shell echo "$(CORE_HEIGHT) + $(RRU_MARGIN)" | bc -l)

export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export POST_FLOORPLAN_TCL = $(RRU_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL       = $(BLOCK_DIR)/bumps.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export PLACE_DENSITY      = 0.60
# The partitions stand on the south core edge, so each PHY pin of the die
# lies 2 um below its partition pin. The flow's own port buffers are off,
# and port_buffers.tcl buffers every other port before global placement.
export DONT_BUFFER_PORTS  = 1
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/port_buffers.tcl
export PRE_RESIZE_TCL     = $(BLOCK_DIR)/port_release.tcl
export RRU_PORT_BUFFER    = BUFx4_ASAP7_75t_R
# The raw resets into the partitions get trunks of their own, routed on M5
# to M7.
export RRU_RESET_TRUNK      ?= 1
export RRU_RESET_PORTS      = core_rst_n ring_rst_n
export RRU_RESET_BUFFER     = BUFx16f_ASAP7_75t_L
export RRU_RESET_INVERTER   = INVx13_ASAP7_75t_L
export RRU_RESET_SPAN       = 150.0
export RRU_RESET_RISE       = 4.0
export RRU_RESET_NDR_LAYERS = M5 M6 M7
export RRU_RESET_BOUND      = 325.0
# Routing detours in the window and long scan-enable nets broke the slew
# limit after routing, which placement repair had met exactly (run s7).
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/io.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RRU_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RRU_ROOT)/flow/common/supply_connect.tcl
export PRE_DETAIL_PLACE_TCL = $(RRU_ROOT)/flow/common/place_repair.tcl
export RRU_SCAN_CHAINS    = core_clk ring_clk

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
export PRE_CTS_TCL        = $(RRU_ROOT)/flow/common/cts_prepare.tcl
export RRU_BANK_MASTERS   = fakeram7_256x34 fakeram_256x64
export RRU_BANK_COUNT     = 16
# Clock wire estimate of M6, with the vertical legs on M5. Run s14 ran its
# trunk nets' vertical legs on M5 at 19.3 ohm/um where the tree had been
# built for 5.9 ohm/um, and on the global routes slices 4 to 7 came 60 to
# 120 ps after slices 0 to 3, which the placement estimate had put level.
export RRU_CLOCK_LAYER     = M6
export RRU_CLOCK_LAYER_V   = M5
# The tree's own rule stays off, because at double spacing it kept the
# global router in its overflow iterations (run s15). The tree builder's own
# rules (CTS_NDR_*) stay.
export RRU_CLOCK_LAYERS    = M5-M7
export RRU_CLOCK_NDR       = 0
export RRU_CLOCK_NDR_LAYERS = M5 M6 M7
export RRU_CLOCK_GATE      = ICGx2_ASAP7_75t_L
export RRU_GATE_AT_SINKS   = 1
# LVT tree buffers 100 um apart reached the registers at an estimated 379 ps
# at SS, against 586 ps for RVT BUFx12 on the platform spacing.
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
                            -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The partitions' clock pins get a trunk of their own, and the top's
# registers a delay chain that puts them level with the partitions'
# registers. The trunk is SLVT, because its budget to the farthest partition
# pin is 245 ps and LVT reached 274 ps on run s13.
export RRU_LINK_MASTER     = rru_link
export RRU_LINK_SLOW_LIB   = $(LINK_RESULTS)/rru_link_slow.lib
export RRU_CLOCK_TRUNK_TCL = $(BLOCK_DIR)/clock_trunk.tcl
export RRU_TRUNK_BUFFER    = BUFx24_ASAP7_75t_SL
export RRU_TRUNK_RISE      = 3.0
export RRU_TRUNK_SPAN      = 200.0
export RRU_CHAIN_MAX       = 30
export RRU_CHAIN_SPAN      = 150.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(RRU_ROOT)/flow/common/cts_post.tcl
export HOLD_SLACK_MARGIN  = 10
# Hold buffer loads with less setup slack than this (ps) go back ahead of
# the buffer where their hold keeps the margin (hold_split.tcl)
export RRU_HOLD_SPLIT_SETUP = 50
# Header bank input paths missed setup with the banks clocked 40 ps early
# (run s7), while their read paths kept over 350 ps.
export RRU_BANK_CLOCK_EARLY ?= 0
# Each bank gets a clock buffer of its own on the drivers' branch, which put
# all 16 banks within 12 ps of their drivers' mean on run s14's tree.
export RRU_BANK_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# Bank offsets in ps before the drivers' mean, from the bank paths' slack
# after run s15's tree. Header banks missed setup into the bank by 67 to
# 113 ps with over 540 ps left on their read paths, so they are clocked 40 ps
# after their drivers. Tag banks missed hold into the bank at FF by 19 to
# 67 ps with over 160 ps of setup left, so they are clocked 20 ps before.
export RRU_BANK_CLOCK_OFFSETS = fakeram_256x64 -40 fakeram7_256x34 20
export RRU_BANK_CLOCK_REACH  = 150.0
# Setup repair after the tree is bounded, because in the first pass it ran
# 50 minutes without headway on paths that the RTL has since shortened.
export RRU_CTS_REPAIR_ARGS = -repair_tns 20 -max_passes 10
export SKIP_INCREMENTAL_REPAIR = 1

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt_post.tcl
# Subtrees of the register tree whose registers all stand more than this
# (ps at SS) after or before the partitions' registers on the global routes
# move by one threshold flavour (grt_post.tcl)
export RRU_TRIM_MARGIN    = 30

# --------------------------------------------------------------------------
# Final report
# --------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
# The stock metrics reports did not finish in ten minutes at this size
export SKIP_REPORT_METRICS = 1

# The ECO round keeps the wires of the clock nets that it did not touch,
# because its repair was timed on their extraction
export RRU_ECO_KEEP_CLOCK_WIRES = 1
# Slew split buffers half way between the driver and its far loads
export RRU_ECO_SPLIT_MIDPOINT = 1
