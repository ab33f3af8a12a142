# ice_tile layout settings of the full-rate derivative (MACS = 2)
#
# The derivative is release 1.0's tile built from the same RTL with ICE_MACS = 2, so it
# takes the tile's settings and changes only what the derivative needs. Release 1.0's
# configuration stays untouched, so that it rebuilds byte-identical.

include $(dir $(lastword $(MAKEFILE_LIST)))../ice_tile/config.mk

export DESIGN_NICKNAME = ice_tile_macs2

# Netlist from the derivative's synthesis
export SYNTH_NETLIST_FILES = $(ICE_BUILD)/ice_tile_macs2/synth/synth.v

# Register-file regions
# Four sample-file read ports need more wiring room than two. At release 1.0's density of
# 0.90 the sample region overflowed in global routing (496 edges, 9.3% of the die above
# capacity), the router detoured, and 194 read nets came out longer than 40 um.
export READ_REGION_DENSITY = 0.75 0.80

# Repair
# Timed flat in the top, the same path inside the tile read up to 27 ps later in some copies
# than in the tile alone: with equal slews and loads, gates with conditional arcs took up to
# 11 ps more, by each copy's tied tile_index and input timing (runs/flat_timing.rst). The
# tile's setup repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 30
