# ice_top layout settings

ICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ICE_BUILD ?= $(abspath $(ICE_FLOW)/../build)
TILE_VIEWS = $(ICE_BUILD)/ice_tile/pnr/views

export PLATFORM = asap7
export DESIGN_NAME = ice_top
export DESIGN_NICKNAME = ice_top

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(ICE_BUILD)/ice_top/synth/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(ICE_FLOW)/constraints/ice_top_func.sdc

# Libraries, the banks and the tile views
SRAM_NAMES = fakeram_256x128 fakeram_256x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/ice_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/ice_tile_fast.lib

# The typical corner serves only the hand-off views, one session a corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/ice_tile_typical.lib
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(TILE_VIEWS)/ice_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/ice_tile_slow.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Floorplan
# The outline hook derives the die from the tile and bank sizes.
export PRE_FLOORPLAN_TCL = $(ICE_FLOW)/ice_top/outline.tcl
export POST_FLOORPLAN_TCL = $(ICE_FLOW)/common/scan_swap.tcl
export IO_CONSTRAINTS = $(ICE_FLOW)/ice_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(ICE_FLOW)/ice_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(ICE_FLOW)/ice_top/regions.tcl
export BAY_LOGIC_DEPTH = 24
export PORT_UNIT_DEPTH = 24
export BAY_LOGIC_DENSITY = 0.35
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ICE_FLOW)/ice_top/pdn.tcl

# Routing layers: signals up to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ICE_FLOW)/ice_top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ICE_FLOW)/common/post_place.tcl

# Clock tree: timing is repaired in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ICE_FLOW)/common/post_cts.tcl
export CTS_SDC_FILE = $(SDC_FILE)

# Repair
export TNS_END_PERCENT = 100
# The extracted routes came out 16 ps slower than the global routes on the
# tile-to-adder paths, so setup is repaired with that margin.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10

export SKIP_REPORT_METRICS = 1
