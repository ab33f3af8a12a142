# Hand-off constraints with resolved port delays

ifndef HANDOFF_SDC_ROOT
HANDOFF_SDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Layouts, views, sign-off runs, build folders, slots and cores
HANDOFF_SDC_DIR_ice_tile ?= $(HANDOFF_SDC_ROOT)/build/ice_tile/pnr/results/asap7/ice_tile/base
HANDOFF_SDC_DIR_ice_top ?= $(HANDOFF_SDC_ROOT)/build/ice_top/pnr/results/asap7/ice_top/base
HANDOFF_SDC_TILE_VIEWS ?= $(HANDOFF_SDC_ROOT)/build/ice_tile/pnr/views
HANDOFF_SDC_RUN_ice_tile ?= build/signoff/ice_tile
HANDOFF_SDC_RUN_ice_top ?= build/signoff/ice_top
HANDOFF_SDC_CONFIG_ice_tile ?= ice_tile
HANDOFF_SDC_CONFIG_ice_top ?= ice_top
HANDOFF_SDC_EXTRACTION ?= $(HANDOFF_SDC_ROOT)/build/handoff/extraction
HANDOFF_SDC_OUT ?= $(HANDOFF_SDC_ROOT)/build/handoff/sdc
HANDOFF_SDC_CHECK ?= $(HANDOFF_SDC_ROOT)/build/handoff/sdc_check
HANDOFF_SDC_SLOTS ?= 4
HANDOFF_SDC_CPUS ?= 0-7
HANDOFF_SDC_TIMER ?= sta

# Macros, whose clock pins the reference pin is never taken from, as the sign-off session leaves them out
HANDOFF_SDC_MACROS ?= fakeram_256x128 fakeram_256x64 ice_tile

HANDOFF_SDC_SCRIPT := $(HANDOFF_SDC_ROOT)/scripts/handoff_sdc.tcl
HANDOFF_SDC_CHECKER := $(HANDOFF_SDC_ROOT)/scripts/handoff_sdc_check.py
HANDOFF_SDC_PROCS := /opt/signoff/sdc.tcl
HANDOFF_SDC_LEVELS := ice_tile ice_top
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := slow typical fast
HANDOFF_SDC_SPEF_slow := SS
HANDOFF_SDC_SPEF_typical := TT
HANDOFF_SDC_SPEF_fast := FF
HANDOFF_SDC_NAMES := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)_$(mode)_$(corner))))
handoff_sdc_design = $(HANDOFF_SDC_ROOT)/flow/constraints/$(1)_$(2).sdc
handoff_sdc_netlist = $(HANDOFF_SDC_EXTRACTION)/$(1)/layout/final.v
handoff_sdc_spef = $(HANDOFF_SDC_EXTRACTION)/$(1)/parasitics/$(HANDOFF_SDC_SPEF_$(2)).spef

# Cell libraries of a corner as the platform lists them, asked for once. The top adds the
# banks' typical views, which serve every corner, and the tile's view of the corner.
HANDOFF_SDC_LIST_slow := WC_NLDM_LIB_FILES
HANDOFF_SDC_LIST_typical := TC_NLDM_LIB_FILES
HANDOFF_SDC_LIST_fast := BC_NLDM_LIB_FILES
HANDOFF_SDC_SRAM_LIBS := $(foreach name,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
handoff_sdc_cells = $(or $(HANDOFF_SDC_CELLS_$(1)),$(eval HANDOFF_SDC_CELLS_$(1) := $(shell MAKEFLAGS= \
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HANDOFF_SDC_ROOT)/flow/ice_top/config.mk \
	print-$(HANDOFF_SDC_LIST_$(1)) | sed 's/^[^:]*: //'))$(HANDOFF_SDC_CELLS_$(1)))
handoff_sdc_platform_libs = $(call handoff_sdc_cells,$(2)) \
	$(if $(filter ice_top,$(1)),$(HANDOFF_SDC_SRAM_LIBS) $(HANDOFF_SDC_TILE_VIEWS)/ice_tile_$(2).lib)

# Take sign-off's own copy of a library where its extraction run wrote one. Its copies of the
# register libraries drop the conditions on the clock gates' CLK to GCLK arcs, and the stock
# ones lose the clock behind every gate that scan_en holds open in shift mode.
handoff_sdc_libs = $(foreach library,$(call handoff_sdc_platform_libs,$(1),$(2)),\
	$(or $(wildcard $(HANDOFF_SDC_EXTRACTION)/$(1)/liberty$(library:.gz=)),$(library)))

# Content stamp: the hash of the listed files and of the settings, rewritten only when it changes
define handoff_sdc_stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Sign-off's own export and extraction of a level, which the hand-off SDC is resolved on
# and delivered with. The run empties its folder, so the stamp stays outside it.
HANDOFF_SDC_TILE_VIEW_FILES := $(addprefix $(HANDOFF_SDC_TILE_VIEWS)/ice_tile,.lef _fast.lib _slow.lib _typical.lib)
handoff_sdc_extraction_inputs = $(addprefix $(HANDOFF_SDC_DIR_$(1))/,6_final.def 6_final.v) \
	$(if $(filter ice_top,$(1)),$(HANDOFF_SDC_TILE_VIEW_FILES)) $(HANDOFF_SDC_ROOT)/signoff/$(HANDOFF_SDC_CONFIG_$(1)).toml

define handoff_sdc_extraction
$(HANDOFF_SDC_EXTRACTION)/stamps/$(1): $(HANDOFF_SDC_DIR_$(1))/6_final.def $(if $(filter ice_top,$(1)),$(HANDOFF_SDC_TILE_VIEW_FILES)) FORCE
	$$(call handoff_sdc_stamp,$(call handoff_sdc_extraction_inputs,$(1)),)

$(call handoff_sdc_netlist,$(1)) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_spef,$(1),$(corner))) &: \
  $(HANDOFF_SDC_EXTRACTION)/stamps/$(1)
	@echo "$(1): sign-off extraction in $(HANDOFF_SDC_EXTRACTION)/$(1)"
	@cd $(HANDOFF_SDC_ROOT) && taskset -c $(HANDOFF_SDC_CPUS) signoff run signoff/$(HANDOFF_SDC_CONFIG_$(1)).toml --only parasitics \
	  --out $(HANDOFF_SDC_EXTRACTION)/$(1) -j 3 > $(HANDOFF_SDC_EXTRACTION)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_SDC_EXTRACTION)/$(1).log; echo "extraction failed: $(HANDOFF_SDC_EXTRACTION)/$(1).log"; exit 1; }
	@tail -1 $(HANDOFF_SDC_EXTRACTION)/$(1).log
	@for file in $(call handoff_sdc_netlist,$(1)) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_spef,$(1),$(corner))); do \
	  test -s $$$$file || { echo "extraction wrote no $$$$file"; exit 1; }; done
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(eval $(call handoff_sdc_extraction,$(level))))

# One timer session on a free slot, so that at most HANDOFF_SDC_SLOTS run at once under any -j.
# It writes STEM.tsv and STEM.log: $(call handoff_sdc_session,LEVEL,CORNER,SDC,STEM,MORE_ENVIRONMENT)
handoff_sdc_session = @mkdir -p $(HANDOFF_SDC_CHECK) $(HANDOFF_SDC_OUT) $(dir $(4)); start=$$(date +%s); \
	export HANDOFF_LIBS='$(call handoff_sdc_libs,$(1),$(2))' HANDOFF_ROOT=$(HANDOFF_SDC_ROOT) \
	  HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(call handoff_sdc_netlist,$(1)) \
	  HANDOFF_SPEF=$(call handoff_sdc_spef,$(1),$(2)) HANDOFF_SDC=$(3) HANDOFF_SLACKS=$(4).tsv \
	  HANDOFF_MACROS='$(HANDOFF_SDC_MACROS)' $(5); \
	while :; do \
	  for slot in $$(seq 0 $$(( $(HANDOFF_SDC_SLOTS) - 1 ))); do \
	    flock -E 75 -n $(HANDOFF_SDC_CHECK)/.slot$$slot taskset -c $(HANDOFF_SDC_CPUS) \
	      $(HANDOFF_SDC_TIMER) -no_splash -exit $(HANDOFF_SDC_SCRIPT) > $(4).log 2>&1; status=$$?; \
	    if [ $$status -ne 75 ]; then break 2; fi; \
	  done; sleep 5; \
	done; \
	if [ $$status -ne 0 ]; then grep -v "^Warning" $(4).log | tail -20; echo "session failed: $(4).log"; exit 1; fi; \
	echo "$(notdir $(4)).tsv: $$(( $$(date +%s) - start )) s, log in $(4).log"

# One session of a level and corner on the functional constraints measures the reference pin
# and writes the hand-off SDC of both modes, then one session a mode times that SDC alone.
# The first session's own port slacks (STEM.plain.tsv) count from the pin that at_mean_arrival
# takes in a plain session, which counts the macros' clock pins into the register mean,
# unlike sign-off's; so it also writes the functional constraints with sign-off's reference
# pin written in (STEM.pinned.sdc), and a session of their own gives STEM.design.tsv.
define handoff_sdc_corner_rules
$(HANDOFF_SDC_CHECK)/stamps/$(1)_$(2): $(call handoff_sdc_netlist,$(1)) $(call handoff_sdc_spef,$(1),$(2)) FORCE
	$$(call handoff_sdc_stamp,$(call handoff_sdc_netlist,$(1)) $(call handoff_sdc_spef,$(1),$(2)) \
	  $(foreach mode,$(HANDOFF_SDC_MODES),$(call handoff_sdc_design,$(1),$(mode))) $(HANDOFF_SDC_PROCS) $(HANDOFF_SDC_SCRIPT) \
	  $$(filter-out $(FLOW_HOME)/%,$$(call handoff_sdc_libs,$(1),$(2))),$$(call handoff_sdc_libs,$(1),$(2)) $(HANDOFF_SDC_MACROS))

$(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_OUT)/$(1)_$(mode)_$(2).sdc) $(HANDOFF_SDC_CHECK)/$(1)_func_$(2).plain.tsv \
  $(HANDOFF_SDC_CHECK)/$(1)_func_$(2).pinned.sdc &: $(HANDOFF_SDC_CHECK)/stamps/$(1)_$(2)
	@echo "hand-off SDC: $(1) at the $(2) corner"
	$$(call handoff_sdc_session,$(1),$(2),$(call handoff_sdc_design,$(1),func),$(HANDOFF_SDC_CHECK)/$(1)_func_$(2).plain,\
	  HANDOFF_RESOLVE='$(foreach mode,$(HANDOFF_SDC_MODES),$(call handoff_sdc_design,$(1),$(mode)) $(HANDOFF_SDC_OUT)/$(1)_$(mode)_$(2).sdc)' \
	  HANDOFF_PINNED=$(HANDOFF_SDC_CHECK)/$(1)_func_$(2).pinned.sdc)

$(HANDOFF_SDC_CHECK)/$(1)_func_$(2).design.tsv: $(HANDOFF_SDC_CHECK)/$(1)_func_$(2).pinned.sdc
	@echo "design SDC with sign-off's reference pin: $(1) at the $(2) corner"
	$$(call handoff_sdc_session,$(1),$(2),$$<,$(HANDOFF_SDC_CHECK)/$(1)_func_$(2).design)

$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_sdc_check_rules,$(1)_$(mode)_$(2),$(1),$(2))))
endef

define handoff_sdc_check_rules
$(HANDOFF_SDC_CHECK)/stamps/$(1).handoff: $(HANDOFF_SDC_OUT)/$(1).sdc FORCE
	$$(call handoff_sdc_stamp,$(HANDOFF_SDC_CHECK)/stamps/$(2)_$(3) $$<,)

$(HANDOFF_SDC_CHECK)/$(1).handoff.tsv: $(HANDOFF_SDC_CHECK)/stamps/$(1).handoff
	@echo "hand-off SDC check: $(1)"
	$$(call handoff_sdc_session,$(2),$(3),$(HANDOFF_SDC_OUT)/$(1).sdc,$(HANDOFF_SDC_CHECK)/$(1).handoff)
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(eval $(call handoff_sdc_corner_rules,$(level),$(corner)))))

HANDOFF_SDC_FILES := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_SDC_OUT)/$(name).sdc)
handoff_sdc_runs = $(foreach level,$(HANDOFF_SDC_LEVELS),--run $(level)=$(abspath $(HANDOFF_SDC_RUN_$(level))))

handoff-extraction: $(foreach level,$(HANDOFF_SDC_LEVELS),$(call handoff_sdc_netlist,$(level)))

handoff-sdc: $(HANDOFF_SDC_FILES)

# Every timer session of the check. Each takes one of the slots, so 'make -j' with as many
# jobs as slots runs them side by side, ahead of the check.
HANDOFF_SDC_SESSIONS := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_SDC_CHECK)/$(name).handoff.tsv) \
  $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_CHECK)/$(level)_func_$(corner).design.tsv))
handoff-sdc-sessions: $(HANDOFF_SDC_SESSIONS)

# Sign-off's run folders are read as they stand, and the check fails where one is missing
handoff-sdc-check: $(HANDOFF_SDC_SESSIONS)
	python3 $(HANDOFF_SDC_CHECKER) --dir $(HANDOFF_SDC_CHECK) --sdc-dir $(HANDOFF_SDC_OUT) $(handoff_sdc_runs) \
	  --summary $(HANDOFF_SDC_CHECK)/summary.tsv --sessions $(HANDOFF_SDC_NAMES)

# The check must refuse a hand-off SDC whose clock arrival is 5 ps late. The tile's
# functional one at the slow corner is written again with that error, which makes its
# inputs 5 ps later and its outputs 5 ps earlier.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_CHECK)/bad
HANDOFF_SDC_BAD_NAME := ice_tile_func_slow

handoff-sdc-bad: $(call handoff_sdc_netlist,ice_tile) $(call handoff_sdc_spef,ice_tile,slow)
	@mkdir -p $(HANDOFF_SDC_BAD)
	$(call handoff_sdc_session,ice_tile,slow,$(call handoff_sdc_design,ice_tile,func),$(HANDOFF_SDC_BAD)/$(HANDOFF_SDC_BAD_NAME).plain,\
	  HANDOFF_RESOLVE='$(call handoff_sdc_design,ice_tile,func) $(HANDOFF_SDC_BAD)/$(HANDOFF_SDC_BAD_NAME).sdc' HANDOFF_SHIFT=5 \
	  HANDOFF_PINNED=$(HANDOFF_SDC_BAD)/$(HANDOFF_SDC_BAD_NAME).pinned.sdc)
	$(call handoff_sdc_session,ice_tile,slow,$(HANDOFF_SDC_BAD)/$(HANDOFF_SDC_BAD_NAME).pinned.sdc,$(HANDOFF_SDC_BAD)/$(HANDOFF_SDC_BAD_NAME).design)
	$(call handoff_sdc_session,ice_tile,slow,$(HANDOFF_SDC_BAD)/$(HANDOFF_SDC_BAD_NAME).sdc,$(HANDOFF_SDC_BAD)/$(HANDOFF_SDC_BAD_NAME).handoff)
	@python3 $(HANDOFF_SDC_CHECKER) --dir $(HANDOFF_SDC_BAD) --sdc-dir $(HANDOFF_SDC_BAD) --run ice_tile=$(abspath $(HANDOFF_SDC_RUN_ice_tile)) \
	  --sessions $(HANDOFF_SDC_BAD_NAME) > $(HANDOFF_SDC_BAD)/check.log 2>&1; status=$$?; \
	  cat $(HANDOFF_SDC_BAD)/check.log; \
	  test $$status -eq 1 && grep -q "FAIL .*slack differs" $(HANDOFF_SDC_BAD)/check.log \
	    && ! grep -q "FAIL .*\(missing\|truncated\|unparsed\|one session only\|one side only\|not plain\|sha256\)" $(HANDOFF_SDC_BAD)/check.log \
	  || { echo "handoff_sdc_check passed a hand-off SDC with a 5 ps error"; exit 1; }
	@echo "handoff_sdc_check refused the shifted hand-off SDC"

.PHONY: handoff-extraction handoff-sdc handoff-sdc-sessions handoff-sdc-check handoff-sdc-bad FORCE
FORCE:
endif
