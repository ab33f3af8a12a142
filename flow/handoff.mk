# Hand-off views of ice_tile and ice_top

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef route_flow
include $(HANDOFF_ROOT)/flow/route.mk
endif

ifndef HANDOFF_SDC_ROOT
include $(HANDOFF_ROOT)/flow/handoff_sdc.mk
endif

HANDOFF_DIR := $(PNR_BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

# Layout of each module: release 1.0's levels, or the derivative's (make handoff-macs2)
HANDOFF_LAYOUT_ice_tile ?= ice_tile
HANDOFF_LAYOUT_ice_top ?= ice_top
HANDOFF_TILE_VIEWS = $(call pnr_tile_views,$(HANDOFF_LAYOUT_ice_tile))

# Files of one level's hand-off folder. The parasitics are sign-off's extraction, one file a
# corner, which the resolved constraints are proven on. The flow's own 6_final.spef is left out,
# because its slacks differ from sign-off's by up to 16.6 ps at the tile's outputs.
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _func_design.sdc _shift_design.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _func_$(corner).sdc _shift_$(corner).sdc))

# The tile's abstract and timing views are those that the top reads
$(HANDOFF_DIR)/ice_tile/ice_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ice_tile/ice_tile_$(corner).lib) &: \
  $(HANDOFF_TILE_VIEWS)
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_VIEWS) $(@D)/

# Write the top's views one session a corner, from constraints without driving cells or derates
HANDOFF_TOP_VIEWS := $(HANDOFF_DIR)/ice_top/ice_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ice_top/ice_top_$(corner).lib)
$(HANDOFF_TOP_VIEWS) &: $(call pnr_results,$(HANDOFF_LAYOUT_ice_top))/6_final.def $(ROUTE_HOOKS)/write_routed_views.tcl
	@echo "$(HANDOFF_LAYOUT_ice_top): abstract and timing views"
	mkdir -p $(HANDOFF_DIR)/ice_top
	sed -e '/set_driving_cell/d' -e '/set_timing_derate/d' $(call pnr_results,$(HANDOFF_LAYOUT_ice_top))/6_final.sdc \
	  > $(call pnr_results,$(HANDOFF_LAYOUT_ice_top))/6_final_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  VIEWS_DIR=$(HANDOFF_DIR)/ice_top $(call route_flow,$(HANDOFF_LAYOUT_ice_top),run CORNERS=$$corner \
	    RUN_SCRIPT=$(ROUTE_HOOKS)/write_routed_views.tcl RUN_LOG_NAME_STEM=routed_views_$$corner) || exit 1; \
	done

# Copy the layout, netlist, parasitics and constraints of each level. The design's own
# constraints keep their SDC procedures and serve only beside the sign-off command.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call pnr_results,$(HANDOFF_LAYOUT_$(1)))/6_final.gds
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $(call pnr_results,$(HANDOFF_LAYOUT_$(1)))/6_final.def
	mkdir -p $$(@D) && cp $(call pnr_results,$(HANDOFF_LAYOUT_$(1)))/6_final.v $$@
$(HANDOFF_DIR)/$(1)/$(1)_%_design.sdc: $(HANDOFF_ROOT)/flow/constraints/$(1)_%.sdc
	mkdir -p $$(@D) && cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $(call handoff_sdc_spef,$(1),$(corner))
	mkdir -p $$(@D) && cp $$< $$@
$(foreach mode,$(HANDOFF_SDC_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc: $(HANDOFF_SDC_OUT)/$(1)_$(mode)_$(corner).sdc
	mkdir -p $$(@D) && cp $$< $$@))

$(1)-handoff: $(call handoff_files,$(1))
.PHONY: $(1)-handoff
endef

$(foreach level,ice_tile ice_top,$(eval $(call handoff_level,$(level))))

handoff: ice_tile-handoff ice_top-handoff

.PHONY: handoff
