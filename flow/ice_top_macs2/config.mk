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
# The logic that the placement repair rebuilds is timed one way inside the repair and another
# once it is placed: on release 1.0's top the repair read +12.8 ps by its own timing and
# -367 ps in full, and was taken back. A rebuilt cone also dropped a scan connection there.
# With rebuilding off, the same repair on that placement is kept at +16.5 ps.
export PLACE_REPAIR_ARGS = -skip_remap
