# ice_top layout settings of the full-rate derivative (MACS = 2)
#
# The derivative's top takes release 1.0's top settings, with the derivative's tile views
# and netlist. Release 1.0's configuration stays untouched.

include $(dir $(lastword $(MAKEFILE_LIST)))../ice_top/config.mk

export DESIGN_NICKNAME = ice_top_macs2
TILE_VIEWS = $(ICE_BUILD)/ice_tile_macs2/pnr/views

# Netlist from the derivative's synthesis
export SYNTH_NETLIST_FILES = $(ICE_BUILD)/ice_top_macs2/synth/synth.v

# Placement repair
# The repair times the logic that it rebuilds and the buffers that it takes out one way, and
# the placed result another: on release 1.0's top a repair read +12.8 ps by its own timing
# and -367 ps in full, and on this top +10.7 ps and -401 ps, and both were taken back. A
# rebuilt cone also dropped a scan connection once. Without rebuilding, the repair of release
# 1.0's top is kept at +27.6 ps, and without either step that of this top at +10.8 ps.
export PLACE_REPAIR_ARGS = -skip_remap -skip_buffer_removal
