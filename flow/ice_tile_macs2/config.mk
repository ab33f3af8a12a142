# ice_tile layout settings of the full-rate derivative (MACS = 2)
#
# The derivative is release 1.0's tile built from the same RTL with ICE_MACS = 2, so it
# takes the tile's settings and changes only what the derivative needs.

include $(dir $(lastword $(MAKEFILE_LIST)))../ice_tile/config.mk

export DESIGN_NICKNAME = ice_tile_macs2

# Netlist from the derivative's synthesis
export SYNTH_NETLIST_FILES = $(ICE_BUILD)/ice_tile_macs2/synth/synth.v

# Floorplan
# The spare cells (below) come after global placement, so the outline leaves room for them:
# 40 clusters of 1.5 um2 add about 61 um2, 0.7 points of the core at 70.8%.
export CORE_UTILIZATION = 70.0

# Spare cells for metal-only changes (Eindhoven-ICE plan, section Spare cells): 8 x 5 clusters
# over the core, each two INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1 (the kit's 2-to-1
# multiplexer, with one of the inverters on its select), BUFx2, BUFx4, two scan flops and a
# tie-low cell, dropped after the chains are stitched
export SPARE_AFTER_TCL = $(ICE_FLOW)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ICE_FLOW)/common/spare_cells.tcl
export SPARE_GRID = 8 5
export SPARE_BAND = core
export SPARE_MIX = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
	OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_FLOPS = 2
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_PLACE_TCL = $(ICE_FLOW)/common/post_place.tcl
export POST_DETAIL_PLACE_TCL = $(ICE_FLOW)/common/spare_fix.tcl

# Register-file regions
# Four sample-file read ports need more wiring room than two. At release 1.0's density of
# 0.90 the sample region overflowed in global routing (496 edges, 9.3% of the die above
# capacity), the router detoured, and 194 read nets came out longer than 40 um.
export READ_REGION_DENSITY = 0.75 0.80

# Scan chains
# Each chain keeps the flops behind one clock gate together. Stitched by place alone, 2,882
# links joined flops behind different gates, whose clocks arrive apart, and took 806 hold
# buffers in shift mode (runs/power.rst).
export SCAN_GROUP_BY_GATE = 1

# Each chain ends on a flop outside the register files. At the end of a chain, a file flop
# drove the scan_out port over 51 um, and its port buffer, under dont_touch, stopped the
# read-net repair.
export SCAN_END_OUTSIDE = u_sample_rf u_acc_rf

# Repair
# Detailed routing and the read-net buffers that the routed repair adds took 12.7 ps from
# the global routes' setup slack (+5.0 to -7.7 ps on the accumulator file's reads), so the
# repairs keep a margin of 15 ps.
export SETUP_SLACK_MARGIN = 15
