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

# The typical corner serves only the top's views, one session a corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
# The outline hook turns these into an outline with an even number of rows.
# CORE_UTILIZATION counts the cells after the scan swap, with taps. Placement,
# its setup repair and the read-net buffers add about 1.8 points, which lands
# the placed tile near 72%.
export CORE_UTILIZATION = 70.8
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
# Each register file, its read logic and its operand registers go into a region of their
# own, packed more densely than the rest, so that every read net stays short. The regions
# stand side by side, in the order given, about a centre given as shares of the core.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ICE_FLOW)/ice_tile/read_region.tcl
export READ_REGIONS = u_sample_rf u_acc_rf
export READ_REGION_CENTRE = 0.5 0.5
export READ_REGION_DEPTH = 8

# The regions leave room for the read-net buffers. At 0.90 the tree stage's legalizing
# was 418 sites short.
export READ_REGION_DENSITY = 0.86
export READ_SHARED_WIDTH = 8

# After setup repair, read nets whose spanning tree is longer than the split length get
# buffers by place. The routed wire follows the tree within about 10%. Each part of a split
# net fills at most READ_NET_FILL of the length, since legalizing moves its buffer.
export POST_REPAIR_TCL = $(ICE_FLOW)/ice_tile/read_buffers.tcl
export READ_NET_SPLIT = 30
export READ_NET_FILL = 0.8
export READ_NET_BUFFER = BUFx2_ASAP7_75t_L

# After detailed routing, a read net with more than 40 um of routed wire gives the loads
# beyond half its farthest load's routed distance to a new buffer on the free sites nearest
# the point half way to them, within 12 um (flow/route.mk, read_eco.tcl). The crowded file
# regions have their nearest free sites 8 to 10 um away.
# No timing repair follows it, so its buffers are the stronger BUFx4f.
export READ_ECO_SPLIT = 0.5
export READ_ECO_ROOM = 12
export READ_ECO_BUFFER = BUFx4f_ASAP7_75t_L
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
