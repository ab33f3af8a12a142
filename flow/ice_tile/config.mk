# ice_tile layout settings

ICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ICE_BUILD ?= $(abspath $(ICE_FLOW)/../build)

export PLATFORM = asap7
export DESIGN_NAME = ice_tile
export DESIGN_NICKNAME = ice_tile

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(ICE_BUILD)/ice_tile/synth/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(ICE_FLOW)/constraints/ice_tile_func.sdc

# Libraries: LVT first, so that flops and clock buffers come from it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The outline hook turns these into an outline with an even number of rows.
# CORE_UTILIZATION counts the cells after the scan swap, with taps. Placement
# and its setup repair add about one point, which lands the placed tile near 72%.
export CORE_UTILIZATION = 69.5
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(ICE_FLOW)/ice_tile/outline.tcl
export POST_FLOORPLAN_TCL = $(ICE_FLOW)/common/scan_swap.tcl
export IO_CONSTRAINTS = $(ICE_FLOW)/ice_tile/pins.tcl
export PDN_TCL = $(ICE_FLOW)/ice_tile/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ICE_FLOW)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ICE_FLOW)/common/post_place.tcl

# Clock tree: timing is repaired in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ICE_FLOW)/common/post_cts.tcl
export CTS_SDC_FILE = $(SDC_FILE)

# Repair
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

export SKIP_REPORT_METRICS = 1
