# ice_top layout settings of the full-rate derivative (MACS = 2)
#
# The derivative's top takes release 1.0's top settings, with the derivative's tile views
# and netlist. Release 1.0's configuration stays untouched.

include $(dir $(lastword $(MAKEFILE_LIST)))../ice_top/config.mk

export DESIGN_NICKNAME = ice_top_macs2
TILE_VIEWS = $(ICE_BUILD)/ice_tile_macs2/pnr/views

# Netlist from the derivative's synthesis
export SYNTH_NETLIST_FILES = $(ICE_BUILD)/ice_top_macs2/synth/synth.v
