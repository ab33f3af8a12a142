# Place and route of ice_tile and ice_top

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PNR_ROOT)/tools/pnr_tools.mk

PNR_BUILD ?= $(PNR_ROOT)/build
# Levels: release 1.0 (MACS = 1) and the full-rate derivative (MACS = 2), whose levels carry
# the suffix _macs2. A level's kind is ice_tile or ice_top, and a top uses the tile level of
# its own configuration.
PNR_LEVELS := ice_tile ice_top ice_tile_macs2 ice_top_macs2
ice_kind = $(if $(findstring ice_top,$(1)),ice_top,ice_tile)
is_top = $(findstring ice_top,$(1))
ice_tile_of = $(subst ice_top,ice_tile,$(1))

# Threads and cores of each level, apart so that the levels can run side by side
PNR_CORES_ice_tile ?= 4
PNR_CPUS_ice_tile ?= 4-7
PNR_CORES_ice_top ?= 8
PNR_CPUS_ice_top ?= 4-11
PNR_CORES_ice_tile_macs2 ?= 4
PNR_CPUS_ice_tile_macs2 ?= 4-7
PNR_CORES_ice_top_macs2 ?= 8
PNR_CPUS_ice_top_macs2 ?= 4-11

# Netlists and constraints from synthesis
PNR_NETLIST_ice_tile ?= $(PNR_BUILD)/ice_tile/synth/synth.v
PNR_NETLIST_ice_top ?= $(PNR_BUILD)/ice_top/synth/synth.v
PNR_SDC_ice_tile ?= $(PNR_ROOT)/flow/constraints/ice_tile_flow.sdc
PNR_SDC_ice_top ?= $(PNR_ROOT)/flow/constraints/ice_top_flow.sdc
PNR_NETLIST_ice_tile_macs2 ?= $(PNR_BUILD)/ice_tile_macs2/synth/synth.v
PNR_NETLIST_ice_top_macs2 ?= $(PNR_BUILD)/ice_top_macs2/synth/synth.v
PNR_SDC_ice_tile_macs2 ?= $(PNR_SDC_ice_tile)
PNR_SDC_ice_top_macs2 ?= $(PNR_SDC_ice_top)
pnr_sdc_files = $(PNR_SDC_$(1)) $(PNR_ROOT)/flow/constraints/$(call ice_kind,$(1))_func.sdc

# The platform sets DONT_USE_CELLS itself, so the flow gets it on the command line.
# DFFHQx4 has no scan twin.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

pnr_dir = $(PNR_BUILD)/$(1)/pnr
pnr_results = $(PNR_BUILD)/$(1)/pnr/results/asap7/$(1)/base

# Run stock flow targets for one level, in order even under make -j, since the goals
# share no prerequisites: $(call pnr_flow,LEVEL,TARGETS)
pnr_flow = taskset -c $(PNR_CPUS_$(1)) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(call pnr_dir,$(1)) \
	OPENROAD_EXE=$(PNR_OPENROAD_EXE) \
	NUM_CORES=$(PNR_CORES_$(1)) \
	DONT_USE_CELLS='$(PNR_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(PNR_NETLIST_$(1)) \
	SDC_FILE=$(PNR_SDC_$(1)) \
	ICE_BUILD=$(PNR_BUILD) \
	$(2)

# Write a stage's DEF beside its database: $(call pnr_def,LEVEL,STAGE,DEF)
pnr_def = ODB_FILE=$(call pnr_results,$(1))/$(2).odb DEF_FILE=$(3) \
	$(call pnr_flow,$(1),run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def)

# Content stamp: rewritten only when the hash of the listed files changes, so a
# stage reruns on a change of content and never on a date alone
define pnr_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

PNR_HOOKS := $(addprefix $(PNR_ROOT)/flow/common/,scan_cells.tcl scan_swap.tcl scan_stitch.tcl post_place.tcl post_cts.tcl)
PNR_COMMON := $(PNR_HOOKS) $(PNR_ROOT)/tools/pnr_tools.mk

# Tile views for the top, written from the routed tile (flow/route.mk): those of release
# 1.0's tile, and $(call pnr_views,LEVEL) and $(call pnr_tile_views,LEVEL) of any level's tile
PNR_VIEW_CORNERS := slow typical fast
pnr_views = $(call pnr_dir,$(call ice_tile_of,$(1)))/views
pnr_tile_views = $(call pnr_views,$(1))/ice_tile.lef $(foreach corner,$(PNR_VIEW_CORNERS),$(call pnr_views,$(1))/ice_tile_$(corner).lib)
PNR_VIEWS := $(call pnr_views,ice_tile)
PNR_TILE_VIEWS := $(call pnr_tile_views,ice_tile)

# Inputs of each stage beyond the stage before
# A derivative level's folder holds its config.mk, which includes its kind's, and may hold hooks
pnr_level_tcl = $(sort $(wildcard $(PNR_ROOT)/flow/$(call ice_kind,$(1))/*.tcl $(PNR_ROOT)/flow/$(1)/*.tcl))
pnr_configs = $(sort $(PNR_ROOT)/flow/$(call ice_kind,$(1))/config.mk $(PNR_ROOT)/flow/$(1)/config.mk)
pnr_import_inputs = $(PNR_NETLIST_$(1)) $(call pnr_sdc_files,$(1)) $(PNR_COMMON) $(call pnr_configs,$(1))
pnr_floorplan_inputs = $(call pnr_results,$(1))/1_synth.odb $(call pnr_results,$(1))/1_synth.sdc $(call pnr_level_tcl,$(1)) \
	$(PNR_COMMON) $(call pnr_configs,$(1)) $(if $(call is_top,$(1)),$(call pnr_tile_views,$(1)))
pnr_place_inputs = $(call pnr_results,$(1))/2_floorplan.odb $(call pnr_level_tcl,$(1)) $(PNR_COMMON) \
	$(call pnr_configs,$(1)) $(if $(findstring macs2,$(1)),$(addprefix $(PNR_ROOT)/flow/common/,spare_cells.tcl spare_fix.tcl))

# Stages of one level: netlist import, floorplan with grid and scan flops, placement with chains.
# The import drops parameter values on instances, which the netlist reader refuses; the
# hardened tile keeps its defaults. The flow's SDC sources the functional one beside it,
# so the stage reads it where it stands.
define pnr_level
$(call pnr_dir,$(1))/stamps/import: FORCE
	$$(call pnr_stamp,$(call pnr_import_inputs,$(1)))

$(call pnr_results,$(1))/1_synth.odb: $(call pnr_dir,$(1))/stamps/import
	@echo "$(1): reading the netlist"
	mkdir -p $(call pnr_results,$(1))
	sed -E 's/ #\(\.[A-Za-z_]+\([^()]*\)(, *\.[A-Za-z_]+\([^()]*\))*\) / /' $(PNR_NETLIST_$(1)) \
	  > $(call pnr_results,$(1))/1_2_yosys.v
	echo "source $(PNR_SDC_$(1))" > $(call pnr_results,$(1))/1_2_yosys.sdc
	$(call pnr_flow,$(1),do-1_synth)

$(call pnr_dir,$(1))/stamps/floorplan: $(call pnr_results,$(1))/1_synth.odb $(if $(call is_top,$(1)),$(call pnr_tile_views,$(1))) FORCE
	$$(call pnr_stamp,$(call pnr_floorplan_inputs,$(1)))

$(call pnr_results,$(1))/2_floorplan.odb: $(call pnr_dir,$(1))/stamps/floorplan
	@echo "$(1): floorplan, pins, macros, grid and scan flops"
	$(call pnr_flow,$(1),do-floorplan)
	$(call pnr_def,$(1),2_floorplan,$(call pnr_dir,$(1))/floorplan.def)

$(call pnr_dir,$(1))/stamps/place: $(call pnr_results,$(1))/2_floorplan.odb FORCE
	$$(call pnr_stamp,$(call pnr_place_inputs,$(1)))

$(call pnr_results,$(1))/3_place.odb: $(call pnr_dir,$(1))/stamps/place
	@echo "$(1): placement and scan chains"
	$(call pnr_flow,$(1),do-place)
	$(call pnr_def,$(1),3_place,$(call pnr_dir,$(1))/placed.def)

$(call pnr_dir,$(1))/place_timing.rpt: $(call pnr_results,$(1))/3_place.odb $(PNR_ROOT)/flow/common/report_place.tcl \
  $(PNR_ROOT)/scripts/path_summary.py
	$(call pnr_flow,$(1),run RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing)
	cp $(call pnr_dir,$(1))/reports/asap7/$(1)/base/3_place_timing.rpt $$@.new
	python3 $(PNR_ROOT)/scripts/path_summary.py $(call pnr_dir,$(1))/reports/asap7/$(1)/base/3_place_paths.json >> $$@.new
	mv $$@.new $$@

# Run a script of your own in the level's setting, as make $(1)-run RUN_SCRIPT=FILE
$(1)-run:
	$(call pnr_flow,$(1),run RUN_SCRIPT=$$(abspath $$(RUN_SCRIPT)) RUN_LOG_NAME_STEM=$$(basename $$(notdir $$(RUN_SCRIPT))))

$(1)-floorplan: $(call pnr_results,$(1))/2_floorplan.odb
$(1)-place: $(call pnr_results,$(1))/3_place.odb $(call pnr_dir,$(1))/place_timing.rpt
$(call pnr_dir,$(1))/placed.def $(call pnr_dir,$(1))/floorplan.def: $(call pnr_results,$(1))/3_place.odb

.PHONY: $(1)-floorplan $(1)-place $(1)-run
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# Pictures of the placed layouts
PNR_IMAGES := $(foreach level,$(PNR_LEVELS),$(PNR_ROOT)/doc/images/$(level)_placed.png)
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_LEFS := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PNR_PLATFORM)/lef/fakeram_256x128.lef $(PNR_PLATFORM)/lef/fakeram_256x64.lef

$(PNR_ROOT)/doc/images/%_placed.png: $(PNR_BUILD)/%/pnr/placed.def $(PNR_ROOT)/flow/common/layout_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS="$(PNR_LEFS) $(if $(call is_top,$*),$(call pnr_views,$*)/ice_tile.lef)" IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(if $(call is_top,$*),800,440) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PNR_ROOT)/flow/common/layout_image.tcl

pnr-images: $(PNR_IMAGES)

# Floorplan and scan checks on the placed layouts
# The tile levels' checks also measure the placed utilization. The read nets are measured
# on the routed tile.
define pnr_check_level
$(2): $(call pnr_dir,$(1))/placed.def
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_ROOT)/flow/$(1)/config.mk \
	  --limits $(PNR_ROOT)/signoff/$(1).limits.toml --lef $(PNR_LEFS)$(if $(call is_top,$(1)), $(call pnr_views,$(1))/ice_tile.lef) -- $$<
$(if $(call is_top,$(1)),,	python3 $(PNR_ROOT)/scripts/tile_utilization.py --lef $(PNR_LEFS) -- $$<
)
.PHONY: $(2)
endef

$(eval $(call pnr_check_level,ice_tile,pnr-check-tile))
$(eval $(call pnr_check_level,ice_top,pnr-check-top))
$(eval $(call pnr_check_level,ice_tile_macs2,pnr-check-tile-macs2))
$(eval $(call pnr_check_level,ice_top_macs2,pnr-check-top-macs2))

pnr-check: pnr-check-tile pnr-check-top
pnr-check-macs2: pnr-check-tile-macs2 pnr-check-top-macs2

# Each check must refuse a layout that breaks its targets, by a FAIL line and not by a crash
PNR_BAD_CASE := $(PNR_ROOT)/tests/cases/floorplan_bad.def
pnr_expect_fail = $(1) > $(2).log 2>&1; status=$$?; cat $(2).log; \
	test $$status -eq 1 && grep -q FAIL $(2).log || { echo "$(2) passed a bad layout"; exit 1; }

pnr-check-cases: $(call pnr_dir,ice_tile_macs2)/placed.def
	@echo "checks on $(notdir $(PNR_BAD_CASE)), each expected to fail"
	@mkdir -p $(PNR_BUILD)/pnr_checks
	$(call pnr_expect_fail,python3 $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_ROOT)/flow/ice_tile/config.mk \
	  --limits $(PNR_ROOT)/signoff/ice_tile.limits.toml --lef $(PNR_LEFS) -- $(PNR_BAD_CASE),$(PNR_BUILD)/pnr_checks/check_floorplan)
	$(call pnr_expect_fail,python3 $(PNR_ROOT)/scripts/tile_utilization.py --lef $(PNR_LEFS) -- $(PNR_BAD_CASE),$(PNR_BUILD)/pnr_checks/tile_utilization)
	$(call pnr_expect_fail,python3 $(PNR_ROOT)/scripts/read_nets.py --lef $(PNR_LEFS) -- $(PNR_BAD_CASE),$(PNR_BUILD)/pnr_checks/read_nets)
	@echo "every check refused the bad layout"
	@echo "floorplan check on the derivative's placed tile against release 1.0's outline goal, expected to fail"
	$(call pnr_expect_fail,python3 $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_ROOT)/flow/ice_tile_macs2/config.mk \
	  --limits $(PNR_ROOT)/signoff/ice_tile.limits.toml --lef $(PNR_LEFS) -- $(call pnr_dir,ice_tile_macs2)/placed.def,$(PNR_BUILD)/pnr_checks/die_area)
	grep -q "die area: FAIL" $(PNR_BUILD)/pnr_checks/die_area.log
	@echo "floorplan check on the derivative's placed tile with one spare flop's SE off its tie net, expected to fail"
	sed 's/( spare_00_10 SE ) //' $(call pnr_dir,ice_tile_macs2)/placed.def > $(PNR_BUILD)/pnr_checks/spare_untied.def
	$(call pnr_expect_fail,python3 $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_ROOT)/flow/ice_tile_macs2/config.mk \
	  --limits $(PNR_ROOT)/signoff/ice_tile_macs2.limits.toml --lef $(PNR_LEFS) -- $(PNR_BUILD)/pnr_checks/spare_untied.def,$(PNR_BUILD)/pnr_checks/spare_untied)
	grep -q "1 scan flops in no chain" $(PNR_BUILD)/pnr_checks/spare_untied.log

pnr: ice_tile-place ice_top-place pnr-check pnr-images

.PHONY: pnr-images pnr-check pnr-check-macs2 pnr-check-cases pnr FORCE
FORCE:
