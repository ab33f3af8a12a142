# Metal-only ECO of the derivative's routed tile

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef route_flow
include $(ECO_ROOT)/flow/route.mk
endif

# Level, variants, folders
ECO_LEVEL := ice_tile_macs2
ECO_BASE_VARIANT := base
ECO_VARIANT := eco
ECO_SCRIPTS := $(ECO_ROOT)/eco/$(ECO_LEVEL)
ECO_CHANGES := $(ECO_SCRIPTS)/change.txt
ECO_BASE := $(call pnr_results,$(ECO_LEVEL))
ECO_WORK := $(call pnr_dir,$(ECO_LEVEL))
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_VARIANT_DIRS := $(foreach kind,results logs reports objects,$(ECO_WORK)/$(kind)/asap7/$(ECO_LEVEL)/$(ECO_VARIANT))
ECO_OUT := $(ECO_WORK)/eco
ECO_VIEWS := $(ECO_WORK)/views_eco
ECO_FUNC_SDC := $(ECO_ROOT)/flow/constraints/ice_tile_func.sdc

# Threads and cores, apart from the cores that the levels' own runs take
ECO_CORES ?= 4
ECO_CPUS ?= 0-3

# Run stock flow targets in the ECO's variant: $(call eco_flow,TARGETS)
ECO_SETTINGS = FLOW_VARIANT=$(ECO_VARIANT) ECO_BASE_VARIANT=$(ECO_BASE_VARIANT) ECO_CHANGES=$(ECO_CHANGES) \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(PNR_DONT_USE)'
eco_flow = taskset -c $(ECO_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/$(ECO_LEVEL)/config.mk \
	WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(PNR_OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(PNR_NETLIST_$(ECO_LEVEL)) \
	SDC_FILE=$(PNR_SDC_$(ECO_LEVEL)) \
	ICE_BUILD=$(PNR_BUILD) \
	$(ECO_SETTINGS) \
	$(1)

# Run one step and note its wall time: $(call eco_step,NAME,COMMANDS)
eco_step = @echo "$(ECO_LEVEL) ECO: $(1)"; start=$$(date +%s); $(2) && \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_OUT)/times.txt

# Functional timing of the change list's endpoints: $(call eco_timing,STAGE,REPORT)
eco_timing = ECO_TIMING_STAGE=$(1) ECO_TIMING_SDC=$(ECO_FUNC_SDC) ECO_TIMING_REPORT=$(2) \
	$(call eco_flow,run RUN_SCRIPT=$(ECO_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=$(notdir $(basename $(2)))) > /dev/null

# Inputs: the base's routed tile, the change list, the scripts and the level's settings
ECO_INPUTS = $(addprefix $(ECO_BASE)/,6_final.odb 6_final.sdc 6_final.spef) $(ECO_CHANGES) \
	$(addprefix $(ECO_SCRIPTS)/,eco.tcl timing.tcl) $(ECO_ROOT)/eco/eco.mk $(ECO_FUNC_SDC) \
	$(addprefix $(ROUTE_HOOKS)/,report_route.tcl write_routed_views.tcl) \
	$(call pnr_configs,$(ECO_LEVEL)) $(PNR_ROOT)/tools/pnr_tools.mk

ECO_VIEW_FILES := $(ECO_VIEWS)/ice_tile.lef $(foreach corner,$(PNR_VIEW_CORNERS),$(ECO_VIEWS)/ice_tile_$(corner).lib)
ECO_OUTPUTS := $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds) \
	$(ECO_VIEW_FILES) $(addprefix $(ECO_OUT)/,endpoints_before.rpt endpoints_after.rpt 6_final_slack.rpt)

$(ECO_OUT)/inputs.sha256: $(ECO_BASE)/6_final.def FORCE
	$(call route_stamp,$(ECO_INPUTS),$(ECO_SETTINGS) $(ECO_CPUS))

# Stage: the base's functional timing, the spares rewired and routed, the stock final report
# and GDS, the ECO's functional timing and summary, and the views. The views' constraints
# lose their driving cells and derates, as the level's own views do (flow/route.mk).
$(ECO_OUTPUTS) &: $(ECO_OUT)/inputs.sha256
	rm -rf $(ECO_VARIANT_DIRS) $(ECO_VIEWS) $(ECO_OUT)/*.rpt $(ECO_OUT)/times.txt
	mkdir -p $(ECO_RESULTS) $(ECO_VIEWS)
	$(call eco_step,timing of the base,$(call eco_timing,../$(ECO_BASE_VARIANT)/6_final,$(ECO_OUT)/endpoints_before.rpt))
	$(call eco_step,spares rewired and routed,$(call eco_flow,run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_1_eco))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call eco_step,final report and GDS,$(call eco_flow,do-6_report do-gds))
	$(call eco_step,timing of the ECO,$(call eco_timing,6_final,$(ECO_OUT)/endpoints_after.rpt))
	$(call eco_step,timing summary,REPORT_STAGE=6_final $(call eco_flow,run RUN_SCRIPT=$(ROUTE_HOOKS)/report_route.tcl \
	  RUN_LOG_NAME_STEM=6_final_slack) > /dev/null && cp $(ECO_WORK)/reports/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)/6_final_slack.rpt $(ECO_OUT)/)
	sed -e '/set_driving_cell/d' -e '/set_timing_derate/d' $(ECO_RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_final_views.sdc
	$(call eco_step,views,for corner in $(PNR_VIEW_CORNERS); do \
	  VIEWS_DIR=$(ECO_VIEWS) $(call eco_flow,run CORNERS=$$corner RUN_SCRIPT=$(ROUTE_HOOKS)/write_routed_views.tcl \
	    RUN_LOG_NAME_STEM=routed_views_$$corner) > /dev/null || exit 1; \
	done)
	@head -4 $(ECO_OUT)/endpoints_before.rpt
	@sed -n '/change list/,$$p' $(ECO_OUT)/endpoints_before.rpt
	@head -4 $(ECO_OUT)/endpoints_after.rpt
	@sed -n '/change list/,$$p' $(ECO_OUT)/endpoints_after.rpt

eco-macs2: $(ECO_OUTPUTS)

.PHONY: eco-macs2

# The stage must refuse a change list that names a spare gate as a buffer, in a variant of its own
ECO_BAD_CHANGES := $(ECO_ROOT)/tests/eco/not_a_buffer.txt
ECO_BAD_LOG := $(ECO_WORK)/eco_bad/eco.log
eco-bad-macs2: $(ECO_BASE)/6_final.def
	@mkdir -p $(dir $(ECO_BAD_LOG)) $(ECO_WORK)/results/asap7/$(ECO_LEVEL)/eco_bad
	@$(call eco_flow,run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_1_eco FLOW_VARIANT=eco_bad \
	  ECO_CHANGES=$(ECO_BAD_CHANGES)) > $(ECO_BAD_LOG) 2>&1; status=$$?; \
	  grep "ECO:" $(ECO_BAD_LOG); \
	  test $$status -ne 0 && grep -q "not a buffer" $(ECO_BAD_LOG) \
	  || { echo "the ECO stage took a spare gate for a buffer"; exit 1; }
	@echo "the ECO stage refused the bad change list"

.PHONY: eco-bad-macs2

# The routed top's GDS with the ECO'd tile merged in place of the base tile, from the same
# top DEF, beside the top's own GDS
ECO_TOP_LEVEL := ice_top_macs2
ECO_TOP_GDS := $(call pnr_results,$(ECO_TOP_LEVEL))/6_final_eco_tile.gds
ECO_TOP_STAMP := $(call pnr_dir,$(ECO_TOP_LEVEL))/stamps/eco_tile_gds

$(ECO_TOP_STAMP): $(ECO_RESULTS)/6_final.gds $(call pnr_results,$(ECO_TOP_LEVEL))/6_final.def FORCE
	$(call route_stamp,$(ECO_RESULTS)/6_final.gds $(call pnr_results,$(ECO_TOP_LEVEL))/6_final.def,$(ECO_TOP_GDS))

$(ECO_TOP_GDS): $(ECO_TOP_STAMP)
	$(call route_flow,$(ECO_TOP_LEVEL),do-gds ADDITIONAL_GDS=$(ECO_RESULTS)/6_final.gds \
	  GDS_MERGED_FILE=$(call pnr_results,$(ECO_TOP_LEVEL))/6_1_merged_eco_tile.gds GDS_FINAL_FILE=$@)

eco-top-gds-macs2: $(ECO_TOP_GDS)

.PHONY: eco-top-gds-macs2
