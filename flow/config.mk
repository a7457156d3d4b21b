# Clarkston-DCU settings for OpenROAD-flow-scripts on asap7

DCU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DCU_ROOT := $(abspath $(DCU_FLOW)/..)

export PLATFORM = asap7
export DESIGN_NAME = dcu
export DESIGN_NICKNAME = dcu

# Sources
DESIGN_SOURCES := $(shell $(DCU_FLOW)/design_files.py $(DCU_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(DCU_ROOT)/,$(DESIGN_SOURCES))
export SDC_FILE = $(DCU_FLOW)/sdc/dcu_flow.sdc
export DCU_SDC_DIR = $(DCU_FLOW)/sdc

# Libraries
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Both corners are loaded in every stage after synthesis, so repair sees
# setup at SS and hold at FF.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
include $(DCU_FLOW)/outline.mk
export MACRO_PLACEMENT_TCL = $(DCU_FLOW)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DCU_FLOW)/scripts/pdn.tcl
export PRE_FLOORPLAN_TCL = $(DCU_FLOW)/scripts/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(DCU_FLOW)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(DCU_FLOW)/scripts/io_pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DCU_FLOW)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DCU_FLOW)/scripts/place_post.tcl
export DCU_SCAN_DEFINITION = $(RESULTS_DIR)/dcu_scan_chains.json

# Clock tree
# Repair runs in our own post-tree hook, after the port budgets are set again
# from the built tree. SDC_FILE is no longer set at that stage.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DCU_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(DCU_FLOW)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DCU_FLOW_SDC = $(DCU_FLOW)/sdc/dcu_flow.sdc

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(DCU_FLOW)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DCU_FLOW)/scripts/grt_post.tcl

# Reports
# The stock metrics would run report_checks from test_mode, which selects the
# clock, and that search does not end once the clock tree is built. Our own
# place checks give the figures.
export SKIP_REPORT_METRICS = 1

# Repair
# Run 11 with a margin of 20 ps left 4 endpoints short of hold at FF after
# routing (by 4.1 ps at most), all mended by the threshold voltage ECO, while
# its hold buffers were already 7.35% of the cell area against 8%. The
# margin stays at 20 ps.
export HOLD_SLACK_MARGIN = 20
# Run 11 met the 320 ps slew limit at global route, and one net of 89 loads
# then read 321 to 341 ps extracted. Repair aims 10% under the limit, for
# the error of the global route estimate.
export SLEW_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(DCU_FLOW)/scripts/layer_rc.tcl
