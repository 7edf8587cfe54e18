# Line partition flow settings

export DESIGN_NAME = rsd_line
export DESIGN_NICKNAME = rsd_line
export PLATFORM = ihp-sg13g2

LINE_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(LINE_SOURCE)/../..)
LINE_BUILD ?= $(PROJECT_ROOT)/build/rsd_line

# Constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/rsd_line/layout.sdc

# SRAMs, from the platform where it has them and from the kit otherwise
# The single-port macro's timing comes from the kit: the platform's copy gives its read data
# pins a capacitance limit of 6.4e-14 pF, so repair would buffer every one of them.
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
export ADDITIONAL_LEFS = $(SRAM_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_KIT)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                        $(SRAM_KIT)/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast

# Hold repair
# The repair after the clock tree meets hold on placement estimates with no margin. At global
# route a margin of 0 or more also pads endpoints that meet hold narrowly, on paths that met, so
# the margin there lies just below 0 and repairs outright misses alone. The ECO after detailed
# routing then pads each endpoint below its own margin on sign-off's parasitics, in the flow's
# and the capture constraints.
export CTS_HOLD_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = -0.01
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/eco/hold_eco.tcl
export HOLD_ECO_MARGIN = 0.02
export HOLD_ECO_PASSES = 4
export HOLD_ECO_ENDS = 50
export HOLD_ECO_CAPTURE_SDC = $(PROJECT_ROOT)/constraints/rsd_line/capture.sdc

# Floorplan
# The floorplan script sets the outline again from the synthesized area; this
# first outline only lets the step start.
export CORE_UTILIZATION = 40
export LINE_FLOORPLAN_TCL = $(LINE_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LINE_SOURCE)/floorplan.tcl
export MAKE_TRACKS = $(LINE_SOURCE)/tracks.tcl
export FASTROUTE_TCL = $(LINE_SOURCE)/fastroute.tcl
# The macro placer finds the macros fixed and only sets soft keep-outs round
# them, as wide as the hard ones on the pin edges.
export MACRO_PLACE_HALO = 15 15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# Power grid
export PDN_TCL = $(LINE_SOURCE)/pdn.tcl
export TAPCELL_TCL = $(LINE_SOURCE)/tapcell.tcl
export POST_PDN_TCL = $(LINE_SOURCE)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LINE_SOURCE)/capture_fences.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LINE_SOURCE)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LINE_SOURCE)/place_check.tcl

# Clock tree
# The tree and the flops take the Liberty fanout limit of 8. The skew bound keeps the tree
# builder from spending skew on timing, so that the port registers stay near the mean arrival.
# Leaves aim at a 0.2 ns slew at the registers rather than the libraries' 84 ps, so that most
# leaves are sg13g2_buf_2 instead of sg13g2_buf_8, which cuts the tree's power by about a fifth.
# Buffers only, so that every path from the root passes the same cell families.
CTS_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets -max_slew 0.2 \
	-buf_list {$(CTS_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LINE_SOURCE)/post_cts.tcl
export LINE_SDC = $(SDC_FILE)

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells, without decap cells, which break Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
