# ice_top layout settings of the full-rate derivative (MACS = 2)
#
# The derivative's top takes release 1.0's top settings, with the derivative's tile views
# and netlist. Release 1.0's configuration stays untouched.

include $(dir $(lastword $(MAKEFILE_LIST)))../ice_top/config.mk

export DESIGN_NICKNAME = ice_top_macs2
TILE_VIEWS = $(ICE_BUILD)/ice_tile_macs2/pnr/views

# The route stages read the tiles' slow view for the tree builder in place of this one
TILE_SLOW_VIEW ?= $(TILE_VIEWS)/ice_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_VIEW)

# Netlist from the derivative's synthesis
export SYNTH_NETLIST_FILES = $(ICE_BUILD)/ice_top_macs2/synth/synth.v

# Spare cells for metal-only changes (Eindhoven-ICE plan, section Spare cells): 14 x 3
# clusters over the spine, of the tile's mix, dropped after the chains are stitched
export SPARE_AFTER_TCL = $(ICE_FLOW)/ice_top/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ICE_FLOW)/common/spare_cells.tcl
export SPARE_GRID = 14 3
export SPARE_BAND = spine
export SPARE_MIX = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
	OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_FLOPS = 2
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_PLACE_TCL = $(ICE_FLOW)/common/post_place.tcl
export POST_DETAIL_PLACE_TCL = $(ICE_FLOW)/common/spare_fix.tcl

# Placement repair
# The repair times the logic that it rebuilds and the buffers that it takes out one way, and
# the placed result another: on release 1.0's top a repair read +12.8 ps by its own timing
# and -367 ps in full, and on this top +10.7 ps and -401 ps, and both were taken back. A
# rebuilt cone also dropped a scan connection once. Without rebuilding, the repair of release
# 1.0's top is kept at +27.6 ps, and without either step that of this top at +10.8 ps.
export PLACE_REPAIR_ARGS = -skip_remap -skip_buffer_removal

# Repair
# The routed top loses up to 12 ps of hold against global route on scan links between its
# registers across the spine's skew. At a margin of 15 ps one link, from spine.bay_data[9] into
# the unpacker, still missed by 3.7 ps at the fast corner.
export HOLD_SLACK_MARGIN = 22
