# Clock tree, routing, GDS and views of ice_tile and ice_top

ROUTE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef pnr_dir
include $(ROUTE_ROOT)/flow/pnr.mk
endif
include $(ROUTE_ROOT)/tools/route_tools.mk

ROUTE_HOOKS := $(ROUTE_ROOT)/flow/common
pnr_tree_view = $(call pnr_views,$(1))/ice_tile_slow_tree.lib
TILE_CLOCK_SLEW := 0
TILE_TREE_DERATE := 1.0

# Threads and cores of each level
ROUTE_CORES ?= 8
ROUTE_CPUS_ice_tile ?= 7-14
ROUTE_CPUS_ice_top ?= 7-14
ROUTE_CPUS_ice_tile_macs2 ?= 7-14
ROUTE_CPUS_ice_top_macs2 ?= 7-14

# Settings of each level beyond its config.mk. The constraints are read again after the
# tree, in the stage's own hook. The tile's repairs keep every buffer, since buffer
# removal merged the split register-file read nets again (up to 57 um against 40), and
# its tree stage splits them once more behind the repair.
ROUTE_SDC := $(ROUTE_HOOKS)/routed.sdc
ROUTE_PORT_BUFFER := BUFx4_ASAP7_75t_L
ROUTE_SETTINGS_ice_tile = \
	CTS_SDC_FILE=$(ROUTE_SDC) \
	SKIP_BUFFER_REMOVAL=1 \
	PRE_CTS_TCL=$(ROUTE_HOOKS)/clock_wires.tcl \
	POST_CTS_TCL=$(PNR_ROOT)/flow/ice_tile/tree_repair.tcl \
	PORT_BUFFER_CELL=$(ROUTE_PORT_BUFFER) \
	CTS_ARGS='$(call route_cts_args)'

# The top's tree starts at the spine centre. The banks' clock pins leave the tree while
# it is built and join its register branches after. The router's own settings come
# ahead of the tree and of global routing. Detailed routing may take further calls over
# the crowded spine, and M8 and M9 get their resistance for the final report. Ahead of
# that report, every SLVT cell whose paths keep 20 ps of setup slack becomes RVT, since the
# repairs had left 31.8% of the top's cells SLVT, against the specification's 25%.
tile_gds = $(call pnr_results,$(call ice_tile_of,$(1)))/6_final.gds
TILE_GDS := $(call tile_gds,ice_top)
ROUTE_SETTINGS_ice_top = \
	CTS_SDC_FILE=$(ROUTE_SDC) \
	PRE_CTS_TCL=$(ROUTE_HOOKS)/top_clock_root.tcl \
	CLOCK_ROOT_CELL=BUFx24_ASAP7_75t_L \
	CLOCK_BANK_CELL=BUFx8_ASAP7_75t_L \
	CLOCK_BANK_CLEARANCE=2.5 \
	PORT_BUFFER_CELL=$(ROUTE_PORT_BUFFER) \
	RESET_READY_GATE=AND2x4_ASAP7_75t_SL \
	RESET_READY_BUFFER=BUFx6f_ASAP7_75t_SL \
	RESET_READY_INVERTER=INVx2_ASAP7_75t_SL \
	RESET_READY_INPUT=BUFx3_ASAP7_75t_SL \
	POST_CTS_TCL=$(ROUTE_HOOKS)/top_clock_banks.tcl \
	CTS_ARGS='$(call route_cts_args,-clk_nets {clk clk_spine})' \
	ROUTE_TOOL_SETUP=$(ROUTE_TOOL_SETUP) \
	PRE_GLOBAL_ROUTE_TCL=$(ROUTE_TOOL_SETUP) \
	POST_DETAIL_ROUTE_TCL=$(ROUTE_HOOKS)/route_again.tcl \
	ROUTE_AGAIN_ROUNDS=4 \
	PRE_FINAL_REPORT_TCL=$(ROUTE_HOOKS)/vt_swap.tcl \
	VT_SWAP_MARGIN=20 \
	ADDITIONAL_GDS=$(TILE_GDS)

# The derivative's levels take release 1.0's settings, with the derivative's tile in the top.
# The derivative's tile builds its tree of BUFx4 and BUFx8 alone. With the clock gates of its
# synthesis, the tree builder drove most leaves with BUFx12f, and the tree took 4.62 mW in
# place of 3.93 (runs/power.rst).
ROUTE_CTS_BUFFERS_ice_tile_macs2 := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
ROUTE_SETTINGS_ice_tile_macs2 = $(subst {$(ROUTE_CTS_BUFFERS)},{$(ROUTE_CTS_BUFFERS_ice_tile_macs2)},$(ROUTE_SETTINGS_ice_tile))
ROUTE_SETTINGS_ice_top_macs2 = $(subst $(ROUTE_TOOL_SETUP),$(ROUTE_TOOL_SETUP_TOP2),$(subst $(TILE_GDS),$(call tile_gds,ice_top_macs2),$(subst \
	PRE_FINAL_REPORT_TCL=$(ROUTE_HOOKS)/vt_swap.tcl VT_SWAP_MARGIN=20,$(ROUTE_TOP2_SETTINGS),$(ROUTE_SETTINGS_ice_top))))

# The derivative's top builds its tree on the tiles' own insertion delay. The tree builder
# takes a block's delay as the midpoint of the min and max clock-tree-path tables of its slow
# view at an ideal edge, and those tables span the tile's earliest to its latest register.
# The route stages therefore read a copy of the slow view whose tables start at the routed
# tile's mean register arrival from an ideal edge (tile_latency.tcl, scripts/tree_view.py).
# Nothing times through those tables, so the copy changes the tree alone. The tiles'
# registers then arrive 27 ps after the top's at the slow corner. Timed at the 18 ps slew of
# the tiles' pins and with the late derate of 1.05 (TILE_CLOCK_SLEW, TILE_TREE_DERATE), they
# arrived within 9 ps, but the top came out with 2,865 more cells, most of them hold buffers,
# and still missed hold by 5.0 ps (runs/top_clock.rst). The top also ends with a swap of hold buffers
# to LVT on the paths that its hold repair left late: five scan inputs missed setup by up to
# 8.5 ps through seven hold buffers each, with 36 ps of hold to spare.
ROUTE_TOP2_SETTINGS = TILE_SLOW_VIEW=$(call pnr_tree_view,ice_top_macs2) \
	PRE_FINAL_REPORT_TCL=$(ROUTE_HOOKS)/vt_swap.tcl HOLD_SWAP_MARGIN=10 HOLD_SWAP_SETUP=5 VT_SWAP_MARGIN=45

# Run stock flow targets for one level with 8 threads, in order even under make -j:
# $(call route_flow,LEVEL,TARGETS)
route_flow = taskset -c $(ROUTE_CPUS_$(1)) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(call pnr_dir,$(1)) \
	OPENROAD_EXE=$(PNR_OPENROAD_EXE) \
	NUM_CORES=$(ROUTE_CORES) \
	DONT_USE_CELLS='$(PNR_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(PNR_NETLIST_$(1)) \
	SDC_FILE=$(PNR_SDC_$(1)) \
	ICE_BUILD=$(PNR_BUILD) \
	$(ROUTE_SETTINGS_$(1)) \
	$(2)

# Write a stage's timing summary: $(call route_report,LEVEL,STAGE)
route_report = REPORT_STAGE=$(2) $(call route_flow,$(1),run RUN_SCRIPT=$(ROUTE_HOOKS)/report_route.tcl \
	RUN_LOG_NAME_STEM=$(2)_slack) && cp $(call pnr_dir,$(1))/reports/asap7/$(1)/base/$(2)_slack.rpt $(call pnr_dir,$(1))/

# Hooks of each level's clock tree
route_cts_hooks_ice_tile = $(addprefix $(ROUTE_HOOKS)/,clock_wires.tcl tree_repair.tcl port_buffers.tcl post_cts.tcl) \
	$(addprefix $(PNR_ROOT)/flow/ice_tile/,tree_repair.tcl read_buffers.tcl)
route_cts_hooks_ice_top = $(addprefix $(ROUTE_HOOKS)/,clock_wires.tcl top_clock_root.tcl top_clock_banks.tcl \
	tree_repair.tcl port_buffers.tcl post_cts.tcl) $(PNR_ROOT)/flow/ice_top/reset_ready.tcl $(ROUTE_TOOL_SETUP) \
	$(PNR_TILE_VIEWS)
route_grt_hooks_ice_top = $(ROUTE_TOOL_SETUP)
route_detail_hooks_ice_top = $(ROUTE_HOOKS)/route_again.tcl
route_detail_hooks_ice_tile = $(ROUTE_ECO_SCRIPT) $(ROUTE_ECO_MEASURE) $(ROUTE_ROOT)/scripts/layout_files.py
route_final_hooks_ice_top = $(ROUTE_HOOKS)/upper_layer_rc.tcl $(ROUTE_HOOKS)/vt_swap.tcl
route_cts_hooks_ice_tile_macs2 = $(route_cts_hooks_ice_tile)
route_cts_hooks_ice_top_macs2 = $(subst $(ROUTE_TOOL_SETUP),$(ROUTE_TOOL_SETUP) $(ROUTE_TOOL_SETUP_TOP2),$(subst \
	$(PNR_TILE_VIEWS),$(call pnr_tile_views,ice_top_macs2),$(route_cts_hooks_ice_top))) \
	$(call pnr_tree_view,ice_top_macs2)
route_grt_hooks_ice_top_macs2 = $(route_grt_hooks_ice_top) $(ROUTE_TOOL_SETUP_TOP2)
route_detail_hooks_ice_top_macs2 = $(route_detail_hooks_ice_top)
route_detail_hooks_ice_tile_macs2 = $(route_detail_hooks_ice_tile)
route_final_hooks_ice_top_macs2 = $(route_final_hooks_ice_top) $(ROUTE_HOOKS)/hold_swap.tcl

# Inputs of each stage beyond the stage before
route_cts_inputs = $(addprefix $(call pnr_results,$(1))/,3_place.odb 3_place.sdc) $(route_cts_hooks_$(1)) \
	$(call pnr_configs,$(1)) $(ROUTE_SDC) $(PNR_ROOT)/flow/constraints/$(call ice_kind,$(1))_func.sdc
route_grt_inputs = $(addprefix $(call pnr_results,$(1))/,4_cts.odb 4_cts.sdc) $(route_grt_hooks_$(1))
route_detail_inputs = $(addprefix $(call pnr_results,$(1))/,5_1_grt.odb 5_1_grt.sdc) $(route_detail_hooks_$(1))
route_final_inputs = $(addprefix $(call pnr_results,$(1))/,5_route.odb 5_route.sdc) $(route_final_hooks_$(1))
route_gds_inputs = $(call pnr_results,$(1))/6_final.def $(if $(call is_top,$(1)),$(call tile_gds,$(1)))

# The tile's read-net repair on the routed database, ahead of the fill cells. Each round
# writes the routed DEF, measures every register-file read net's routed wire and the
# distance from its driver to each load along the wires, and, where a net has more than the
# specification's 40 um of wire, gives its far loads a buffer (flow/ice_tile/read_eco.tcl)
# and routes the changed nets again. Rounds stop
# when no net is over; a net still over after the last round is left to the read-net check
# (make read-nets-routed), which then fails.
ROUTE_ECO_SCRIPT := $(ROUTE_ROOT)/flow/ice_tile/read_eco.tcl
ROUTE_ECO_MEASURE := $(ROUTE_ROOT)/scripts/register_files.py
ROUTE_ECO_ROUNDS ?= 3
route_eco_dir = $(call pnr_dir,$(1))/read_eco
ROUTE_ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(call route_eco,LEVEL), for each tile level
define route_eco
	@mkdir -p $(call route_eco_dir,$(1)) && rm -f $(call route_eco_dir,$(1))/*
	@for round in $$$$(seq 1 $(ROUTE_ECO_ROUNDS)); do \
	  ODB_FILE=$(call pnr_results,$(1))/5_2_route.odb DEF_FILE=$(call route_eco_dir,$(1))/round$$$${round}.def \
	    $(call route_flow,$(1),run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=read_eco_def_$$$$round) \
	    > $(call route_eco_dir,$(1))/round$$$${round}_def.log 2>&1 || { cat $(call route_eco_dir,$(1))/round$$$${round}_def.log; exit 1; }; \
	  taskset -c $(ROUTE_CPUS_$(1)) python3 $(ROUTE_ECO_MEASURE) --nets-only --lef $(ROUTE_ECO_LEFS) \
	    --tile-def $(call route_eco_dir,$(1))/round$$$${round}.def --loads $(call route_eco_dir,$(1))/round$$$${round}.loads || exit 1; \
	  nets=$$$$(grep -v '^#' $(call route_eco_dir,$(1))/round$$$${round}.loads | cut -d' ' -f1 | sort -u | wc -l); \
	  if [ $$$$nets -eq 0 ]; then echo "$(1): read-net repair: round $$$$round, every read net within 40 um"; break; fi; \
	  if [ $$$$round -eq $(ROUTE_ECO_ROUNDS) ]; then \
	    echo "$(1): read-net repair: $$$$nets read nets still over 40 um after $(ROUTE_ECO_ROUNDS) rounds"; break; fi; \
	  echo "$(1): read-net repair: round $$$$round, $$$$nets read nets over 40 um"; \
	  READ_ECO_LOADS=$(call route_eco_dir,$(1))/round$$$${round}.loads \
	    $(call route_flow,$(1),run RUN_SCRIPT=$(ROUTE_ECO_SCRIPT) RUN_LOG_NAME_STEM=read_eco_$$$$round) || exit 1; \
	done
endef

# Content stamp of a stage: its input files and the level's settings, so that a stage
# reruns on a change of either and never on a date alone
define route_stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Stages of one level: clock tree with timing repair, global route with repair, detailed
# route with fill cells, final database and extraction, GDS. Each stage reruns when the
# content of its inputs changes.
define route_level
$(call pnr_dir,$(1))/stamps/cts: $(call pnr_results,$(1))/3_place.odb FORCE
	$$(call route_stamp,$(call route_cts_inputs,$(1)),$$(ROUTE_SETTINGS_$(1)))

$(call pnr_results,$(1))/4_cts.odb: $(call pnr_dir,$(1))/stamps/cts
	@echo "$(1): clock tree and timing repair"
	$(call route_flow,$(1),do-cts)
	$(call route_report,$(1),4_cts)

$(call pnr_dir,$(1))/stamps/grt: $(call pnr_results,$(1))/4_cts.odb FORCE
	$$(call route_stamp,$(call route_grt_inputs,$(1)),$$(ROUTE_SETTINGS_$(1)))

$(call pnr_results,$(1))/5_1_grt.odb: $(call pnr_dir,$(1))/stamps/grt
	@echo "$(1): global route and timing repair"
	$(call route_flow,$(1),do-5_1_grt)
	$(call route_report,$(1),5_1_grt)

$(call pnr_dir,$(1))/stamps/detail: $(call pnr_results,$(1))/5_1_grt.odb FORCE
	$$(call route_stamp,$(call route_detail_inputs,$(1)),$$(ROUTE_SETTINGS_$(1)))

$(call pnr_results,$(1))/5_route.odb: $(call pnr_dir,$(1))/stamps/detail
	@echo "$(1): detailed route and fill cells"
	$(call route_flow,$(1),do-5_2_route)
	$(if $(call is_top,$(1)),,$(call route_eco,$(1)))
	$(call route_flow,$(1),do-5_3_fillcell do-5_route do-5_route.sdc)

$(call pnr_dir,$(1))/routed.def: $(call pnr_results,$(1))/5_route.odb
	ODB_FILE=$$< DEF_FILE=$$@ $(call route_flow,$(1),run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  RUN_LOG_NAME_STEM=5_route_def)

$(call pnr_dir,$(1))/stamps/final: $(call pnr_results,$(1))/5_route.odb FORCE
	$$(call route_stamp,$(call route_final_inputs,$(1)),$$(ROUTE_SETTINGS_$(1)))

$(call pnr_results,$(1))/6_final.def: $(call pnr_dir,$(1))/stamps/final
	@echo "$(1): final database, DEF and extraction"
	$(call route_flow,$(1),do-finish)
	cp $(call pnr_results,$(1))/6_final.def $(call pnr_dir,$(1))/final.def
	$(call route_report,$(1),6_final)

$(call pnr_dir,$(1))/stamps/gds: $(call pnr_results,$(1))/6_final.def $(if $(call is_top,$(1)),$(call tile_gds,$(1))) FORCE
	$$(call route_stamp,$(call route_gds_inputs,$(1)),$$(ROUTE_SETTINGS_$(1)))

$(call pnr_results,$(1))/6_final.gds: $(call pnr_dir,$(1))/stamps/gds
	@echo "$(1): GDS"
	$(call route_flow,$(1),do-gds)

$(call pnr_dir,$(1))/final.def: $(call pnr_results,$(1))/6_final.def

$(1)-cts: $(call pnr_results,$(1))/4_cts.odb
$(1)-grt: $(call pnr_results,$(1))/5_1_grt.odb
$(1)-route: $(call pnr_results,$(1))/5_route.odb $(call pnr_dir,$(1))/routed.def
$(1)-final: $(call pnr_results,$(1))/6_final.def $(call pnr_results,$(1))/6_final.gds

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call route_level,$(level))))
$(call pnr_dir,ice_top_macs2)/stamps/cts: $(call pnr_tree_view,ice_top_macs2)

# Tile views from the routed tile, in place of those from placement. One session a
# corner, since with several loaded every view gets the slow clock-to-output. The
# constraints lose their driving cells, which would count into every arc, and their
# derates, which the top applies to the tile's arcs again.
route_view_sdc = $(call pnr_results,$(1))/6_final_views.sdc
ROUTE_VIEW_SDC := $(call route_view_sdc,ice_tile)

define route_views
$(call pnr_tile_views,$(1)) &: $(call pnr_results,$(1))/6_final.def $(ROUTE_HOOKS)/write_routed_views.tcl
	@echo "$(1): abstract and timing views of the routed tile"
	mkdir -p $(call pnr_views,$(1))
	sed -e '/set_driving_cell/d' -e '/set_timing_derate/d' $(call pnr_results,$(1))/6_final.sdc > $(call route_view_sdc,$(1))
	for corner in $(PNR_VIEW_CORNERS); do \
	  VIEWS_DIR=$(call pnr_views,$(1)) $(call route_flow,$(1),run CORNERS=$$$$corner \
	    RUN_SCRIPT=$(ROUTE_HOOKS)/write_routed_views.tcl RUN_LOG_NAME_STEM=routed_views_$$$$corner) || exit 1; \
	done

# The tile's mean register arrival at the slow corner at its clk pin's slew in the top, and the
# slow view with its clock-tree-path tables set to it, for the top's tree builder
$(call pnr_dir,$(1))/stamps/latency: $(call pnr_tile_views,$(1)) FORCE
	$$(call route_stamp,$(call pnr_tile_views,$(1)) $(ROUTE_HOOKS)/tile_latency.tcl,TILE_CLOCK_SLEW=$(TILE_CLOCK_SLEW) TILE_TREE_DERATE=$(TILE_TREE_DERATE))

$(call pnr_views,$(1))/latency_slow.txt: $(call pnr_dir,$(1))/stamps/latency
	LATENCY_FILE=$$@.new TILE_CLOCK_SLEW=$(TILE_CLOCK_SLEW) $(call route_flow,$(1),run CORNERS=slow RUN_SCRIPT=$(ROUTE_HOOKS)/tile_latency.tcl \
	  RUN_LOG_NAME_STEM=tile_latency)
	mv $$@.new $$@

$(call pnr_views,$(1))/ice_tile_slow_tree.lib: $(call pnr_views,$(1))/latency_slow.txt $(ROUTE_ROOT)/scripts/tree_view.py
	python3 $(ROUTE_ROOT)/scripts/tree_view.py --latency $$< --derate $(TILE_TREE_DERATE) $(call pnr_views,$(1))/ice_tile_slow.lib $$@

$(1)-views: $(call pnr_tile_views,$(1))
$(1)-routed: $(1)-final $(call pnr_tile_views,$(1))
$(subst ice_tile,ice_top,$(1))-routed: $(subst ice_tile,ice_top,$(1))-final
.PHONY: $(1)-views $(1)-routed $(subst ice_tile,ice_top,$(1))-routed
endef
$(foreach level,$(PNR_LEVELS),$(if $(call is_top,$(level)),,$(eval $(call route_views,$(level)))))

# Pictures of the routed layouts, each under 300 kB
ROUTE_IMAGES := $(foreach level,$(PNR_LEVELS),$(PNR_ROOT)/doc/images/$(level)_routed.png)
ROUTE_IMAGE_BYTES := 300000

$(PNR_ROOT)/doc/images/%_routed.png: $(PNR_BUILD)/%/pnr/routed.def $(ROUTE_HOOKS)/routed_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS="$(PNR_LEFS) $(if $(call is_top,$*),$(call pnr_views,$*)/ice_tile.lef)" IMAGE_DEF=$< IMAGE_FILE=$(@:.png=.new.png) \
	  IMAGE_WIDTH=$(if $(call is_top,$*),800,440) \
	  QT_QPA_PLATFORM=offscreen taskset -c $(ROUTE_CPUS_$*) openroad -no_splash -exit $(ROUTE_HOOKS)/routed_image.tcl
	@size=$$(stat -c %s $(@:.png=.new.png)); if [ $$size -ge $(ROUTE_IMAGE_BYTES) ]; then \
	  echo "$(notdir $@): $$size bytes, over $(ROUTE_IMAGE_BYTES)"; rm $(@:.png=.new.png); exit 1; fi
	mv $(@:.png=.new.png) $@

# Floorplan pictures of the routed tops, tiles and SRAMs in colours of their own beside the
# spine's cells, without the wires that hide them
FLOORPLAN_IMAGES := $(PNR_ROOT)/doc/images/ice_top_floorplan.png $(PNR_ROOT)/doc/images/ice_top_macs2_floorplan.png

$(PNR_ROOT)/doc/images/%_floorplan.png: $(PNR_BUILD)/%/pnr/final.def $(ROUTE_HOOKS)/floorplan_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS="$(PNR_LEFS) $(call pnr_views,$*)/ice_tile.lef" IMAGE_DEF=$< IMAGE_FILE=$(@:.png=.new.png) IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen taskset -c $(ROUTE_CPUS_$*) openroad -no_splash -exit $(ROUTE_HOOKS)/floorplan_image.tcl
	mv $(@:.png=.new.png) $@

# Spare cells of the derivative's routed levels, marked over their cells
SPARE_IMAGES := $(PNR_ROOT)/doc/images/ice_tile_macs2_spares.png $(PNR_ROOT)/doc/images/ice_top_macs2_spares.png

$(PNR_ROOT)/doc/images/%_spares.png: $(PNR_BUILD)/%/pnr/final.def $(ROUTE_HOOKS)/spare_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS="$(PNR_LEFS) $(if $(call is_top,$*),$(call pnr_views,$*)/ice_tile.lef)" IMAGE_DEF=$< IMAGE_FILE=$(@:.png=.new.png) \
	  IMAGE_WIDTH=$(if $(call is_top,$*),800,440) \
	  QT_QPA_PLATFORM=offscreen taskset -c $(ROUTE_CPUS_$*) openroad -no_splash -exit $(ROUTE_HOOKS)/spare_image.tcl
	mv $(@:.png=.new.png) $@

route-images: $(ROUTE_IMAGES) $(FLOORPLAN_IMAGES) $(SPARE_IMAGES)

route: ice_tile-routed ice_top-routed route-images

.PHONY: ice_tile-views ice_tile-routed ice_top-routed route-images route
