# Flat timing of ice_top with its tile copies

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLAT_ROOT)/tools/flat_tools.mk

# Layout, build folder, cores and threads
FLAT_TILE_DIR ?= $(FLAT_ROOT)/build/ice_tile/pnr/results/asap7/ice_tile/base
FLAT_TOP_DIR ?= $(FLAT_ROOT)/build/ice_top/pnr/results/asap7/ice_top/base
FLAT_BUILD ?= $(FLAT_ROOT)/build/flat
FLAT_CPUS ?= 13,14
FLAT_THREADS ?= 2

FLAT_SCRIPT := $(FLAT_ROOT)/flow/flat/flat_timing.tcl
FLAT_SCRIPTS := $(FLAT_SCRIPT) $(FLAT_ROOT)/flow/flat/read_layout.tcl
FLAT_CHECKER := $(FLAT_ROOT)/scripts/flat_timing.py
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).rpt))
FLAT_LAYOUT = $(addprefix $(FLAT_TILE_DIR)/,6_final.v 6_final.spef) \
	$(addprefix $(FLAT_TOP_DIR)/,6_final.v 6_final.spef 6_final.def)

# Constraints of each mode, and the sign-off command's SDC procedures that they source
flat_sdc = $(FLAT_ROOT)/flow/constraints/ice_top_$(1).sdc
FLAT_SDC_PROCS := /opt/signoff/sdc.tcl

# Banks, whose clock pins the port budgets never count from, as the top's sign-off leaves them out
FLAT_MACROS := fakeram_256x128 fakeram_256x64

# Cell libraries of a corner, as the platform lists them for the Vt flavours of the layout,
# and the banks' views, which serve both corners. The tile's views are never read.
FLAT_LIB_LIST_slow := WC_NLDM_LIB_FILES
FLAT_LIB_LIST_fast := BC_NLDM_LIB_FILES
FLAT_SRAM_LIBS := $(foreach name,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
flat_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLAT_ROOT)/flow/ice_top/config.mk print-$(FLAT_LIB_LIST_$(1)) | sed 's/^[^:]*: //') \
	$(FLAT_SRAM_LIBS)

# Content stamp: the hash of the listed files and of the settings, rewritten only when it
# changes, so that a session reruns on new content and never on a date alone
define flat_stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# The timer's own settings come from the tool include, and a session refuses to run without
# them. The router's delay for gate inputs that switch together is turned off there, since
# sign-off's timer has none and the router reads it from each copy's tied tile_index.
flat_timer_settings = $(if $(filter undefined,$(origin FLAT_TIMER_SETTINGS)),\
	$(error FLAT_TIMER_SETTINGS is not set: the tool include must give the timer's own settings),$(FLAT_TIMER_SETTINGS))

# One session: $(call flat_run,MODE,CORNER,TILE_SPEF,SDC,REPORT)
flat_run = @start=$$(date +%s); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(call flat_libs,$(2))' FLAT_TIMER_SETTINGS='$(flat_timer_settings)' \
	FLAT_TILE_NETLIST=$(FLAT_TILE_DIR)/6_final.v FLAT_TILE_SPEF=$(3) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/6_final.spef \
	FLAT_TOP_DEF=$(FLAT_TOP_DIR)/6_final.def FLAT_SDC=$(4) FLAT_REPORT=$(5) \
	FLAT_WORK=$(dir $(5)) FLAT_MACROS='$(FLAT_MACROS)' \
	taskset -c $(FLAT_CPUS) $(call flat_session,$(FLAT_SCRIPT),$(5:.rpt=.log)); \
	echo "$(notdir $(5)): $$(( $$(date +%s) - start )) s, log in $(5:.rpt=.log)"

# Layout shared by the sessions
$(FLAT_BUILD)/stamps/layout: FORCE
	$(call flat_stamp,$(FLAT_LAYOUT) $(FLAT_SCRIPTS) $(FLAT_ROOT)/tools/flat_tools.mk,$(FLAT_TILE_DIR) $(FLAT_TOP_DIR) $(FLAT_MACROS) $(flat_timer_settings))

# One session for each mode and corner, since several corners in one session mix their delays
define flat_session_rules
$(FLAT_BUILD)/stamps/$(1)_$(2): $(FLAT_BUILD)/stamps/layout FORCE
	$$(call flat_stamp,$$< $(call flat_sdc,$(1)) $(FLAT_SDC_PROCS),$$(call flat_libs,$(2)))

$(FLAT_BUILD)/$(1)_$(2).rpt: $(FLAT_BUILD)/stamps/$(1)_$(2)
	@echo "flat timing: $(1) mode at the $(2) corner"
	$$(call flat_run,$(1),$(2),$(FLAT_TILE_DIR)/6_final.spef,$(call flat_sdc,$(1)),$$@)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session_rules,$(mode),$(corner)))))

flat-sessions: $(FLAT_REPORTS)

flat-timing: $(FLAT_REPORTS)
	python3 $(FLAT_CHECKER) --dir $(FLAT_BUILD)

# The checker must refuse a run whose tile copies lack most of their parasitics. The
# tile's SPEF is cut after its first 1,000 nets for that. It must also refuse a report whose
# rst_n to smp_ready path misses by 1 ps or by 0.01 ps, or whose worst setup slack is
# -0.0001 ps. The last two are misses that one decimal writes as -0.0.
FLAT_BAD := $(FLAT_BUILD)/bad

# Refuse a copy of the slow functional report with one line changed:
# $(call flat_refuse,FOLDER,LINE,VALUE,FAIL TEXT)
define flat_refuse
@mkdir -p $(FLAT_BAD)/$(1)
sed 's/^$(2): .*/$(2): $(3) ps/' $(FLAT_BUILD)/func_slow.rpt > $(FLAT_BAD)/$(1)/func_slow.rpt
@python3 $(FLAT_CHECKER) --dir $(FLAT_BAD)/$(1) --sessions func_slow > $(FLAT_BAD)/$(1)/check.log 2>&1; status=$$?; \
  cat $(FLAT_BAD)/$(1)/check.log; \
  test $$status -eq 1 && grep -q "FAIL: .*$(4)" $(FLAT_BAD)/$(1)/check.log \
  || { echo "flat_timing passed $(2) at $(3) ps"; exit 1; }
@echo "flat_timing refused $(2) at $(3) ps"
endef

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	awk '/^\*D_NET/ { if (++nets > 1000) exit } { print }' $(FLAT_TILE_DIR)/6_final.spef > $(FLAT_BAD)/ice_tile_cut.spef
	$(call flat_run,func,slow,$(FLAT_BAD)/ice_tile_cut.spef,$(call flat_sdc,func),$(FLAT_BAD)/func_slow.rpt)
	@python3 $(FLAT_CHECKER) --dir $(FLAT_BAD) --sessions func_slow > $(FLAT_BAD)/check.log 2>&1; status=$$?; \
	  cat $(FLAT_BAD)/check.log; \
	  test $$status -eq 1 && grep -q "FAIL.*parasitics" $(FLAT_BAD)/check.log \
	  || { echo "flat_timing passed a run without the tiles' parasitics"; exit 1; }
	@echo "flat_timing refused the cut parasitics"
	$(call flat_refuse,ready,reset to ready setup,-1.0,rst_n to smp_ready: slack -1.0 ps)
	$(call flat_refuse,ready_near,reset to ready setup,-0.01,rst_n to smp_ready: slack -0.01 ps)
	$(call flat_refuse,worst,setup worst slack,-0.0001,worst slack -0.0001 ps)

# The sessions share two cores, so they run one at a time
.NOTPARALLEL: flat-sessions flat-timing flat-timing-bad
.PHONY: flat-sessions flat-timing flat-timing-bad FORCE
FORCE:
