# Top level of Bowhead-RSD

export DESIGN_NAME = rsd_top
export DESIGN_NICKNAME = rsd_top
export PLATFORM = ihp-sg13g2

# Build folders and partition views
export PROJECT_ROOT ?= $(CURDIR)
export TOP_BUILD ?= $(PROJECT_ROOT)/build/rsd_top
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/rsd_line/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/rsd_line.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/rsd_line_slow.lib
export PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/rsd_line_fast.lib
export PARTITION_TYP_LIB ?= $(PARTITION_VIEWS)/rsd_line_typ.lib
export PARTITION_GDS ?= $(PARTITION_VIEWS)/rsd_line.gds

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/rsd_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/rsd_top/layout.sdc

# Macros
export REFERENCE = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(REFERENCE).lef $(PARTITION_LEF)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(REFERENCE).gds $(PARTITION_GDS)

# Corners
# The macro's timing comes from the kit: the platform's copy gives its read data pins a
# capacitance limit of 6.4e-14 pF, so repair would buffer every one of them.
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_KIT)/lib/$(REFERENCE)_slow_1p08V_125C.lib $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_KIT)/lib/$(REFERENCE)_fast_1p32V_m55C.lib $(PARTITION_FAST_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_KIT)/lib/$(REFERENCE)_typ_1p20V_25C.lib $(PARTITION_TYP_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
include $(TOP_BUILD)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/rsd_top/tracks.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rsd_top/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/rsd_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/rsd_top/headers.tcl

# Scan, with the partition's flop swap
# The swap must run before the power grid is built, and the chains are stitched by
# location after the first global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/rsd_line/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/rsd_top/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = 16:clk 17:clk 18:clk 19:pclk

# Placement
export MACRO_PLACE_HALO = 2 2
# At 0.55 the scan cells and the scan_en tree crowded the corner where the line pins meet,
# and the global route overflowed there. Of the densities tried from 0.50 to 0.70, 0.65 left
# the least overflow.
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# The placer aims routing demand at 0.85 of capacity, not 1.0. The router keeps every Metal3 and
# Metal5 track for the capture channels, so full capacity is more than detailed routing can fill.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/rsd_top/channels.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/rsd_top/fastroute.tcl

# Timing repair
# The hold margins are the partition's, for the same reasons.
export CTS_HOLD_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = -0.01
export SETUP_SLACK_MARGIN = 0.0


# Clock trees
# The trees and the flops take the Liberty fanout limit of 8. The skew bound keeps the tree
# builder from spending skew on timing, so that the port registers stay near the mean arrival.
# Leaves aim at a 0.2 ns slew and the trees take buffers only, as in the partition.
CTS_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets -max_slew 0.2 \
	-buf_list {$(CTS_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rsd_top/post_cts.tcl
export TOP_SDC = $(SDC_FILE)

# Routing, with diodes at the partition edges ahead of the global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/rsd_top/antenna_guard.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Hold ECO on sign-off's parasitics, with incremental routing
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/eco/hold_eco.tcl
export HOLD_ECO_MARGIN = 0.02
export HOLD_ECO_PASSES = 4
export HOLD_ECO_ENDS = 50
export HOLD_ECO_CAPTURE_SDC = $(PROJECT_ROOT)/constraints/rsd_top/capture.sdc
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells, without decap cells, which break Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
