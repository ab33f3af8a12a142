# Eindhoven-ICE build

all: handoff

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeram_256x64.lib

# Sources, as the design files list them
TILE_DESIGN ?= designs/ice_tile.json
TOP_DESIGN ?= designs/ice_top.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,$(TILE_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))

TILE_SDC := flow/constraints/ice_tile_func.sdc
TOP_SDC := flow/constraints/ice_top_func.sdc

# Content stamps: a stage reruns when the hash of its inputs, and of the settings given, changes,
# whatever their dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(if $(2),echo '$(2)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

FORCE:

# Synthesis of the tile
TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_SDC) $(TILE_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk

build/ice_tile/synth/inputs.sha256: FORCE
	$(call content_stamp,$(TILE_SYNTH_INPUTS))

build/ice_tile/synth/synth.v: build/ice_tile/synth/inputs.sha256
	@echo "synthesizing ice_tile"
	rm -rf $(@D)/stages
	$(call synthesize,ice_tile,$(@D),$(TILE_SDC),$(TILE_RTL),,)
	cp $(TILE_SDC) $(@D)/synth.sdc
	@grep -h "FLOW-040" $(@D)/synth.log

# Synthesis of the top, with the tile as a black box timed by the tile's slow view from its layout
TILE_VIEW_LIB := $(CURDIR)/build/ice_tile/pnr/views/ice_tile_slow.lib
TOP_MACRO_LIBS = $(SRAM_LIBS) $(TILE_VIEW_LIB)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk $(TILE_VIEW_LIB)

build/ice_top/synth/inputs.sha256: $(TILE_VIEW_LIB) FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS))

build/ice_top/synth/synth.v: build/ice_top/synth/inputs.sha256
	@echo "synthesizing ice_top"
	rm -rf $(@D)/stages
	$(call synthesize,ice_top,$(@D),$(TOP_SDC),$(TOP_RTL),ice_tile,$(TOP_MACRO_LIBS))
	cp $(TOP_SDC) $(@D)/synth.sdc
	@grep -h "FLOW-040" $(@D)/synth.log

# Synthesis of the full-rate derivative (MACS = 2): the same sources with the design file's
# defines, the top against the derivative tile's slow view
design_defines = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines", {}); \
	print(" ".join(f"{k}={v}" for k, v in d.items()))' $(1))
TILE2_DESIGN ?= designs/ice_tile_macs2.json
TOP2_DESIGN ?= designs/ice_top_macs2.json
TILE2_RTL := $(call design_files,$(TILE2_DESIGN))
TOP2_RTL := $(call design_files,$(TOP2_DESIGN))
TILE2_VIEW_LIB := $(CURDIR)/build/ice_tile_macs2/pnr/views/ice_tile_slow.lib
TILE2_SYNTH_INPUTS = $(TILE2_RTL) $(TILE_SDC) $(TILE2_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk
TOP2_SYNTH_INPUTS = $(TOP2_RTL) $(TOP_SDC) $(TOP2_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk $(TILE2_VIEW_LIB)

# The derivative's tile also gates the clocks of registers that load under an enable, for power
TILE2_CLOCK_GATE := ICGx1_ASAP7_75t_R

build/ice_tile_macs2/synth/inputs.sha256: FORCE
	$(call content_stamp,$(TILE2_SYNTH_INPUTS),SYNTH_CLOCK_GATE=$(TILE2_CLOCK_GATE))

build/ice_tile_macs2/synth/synth.v: export SYNTH_CLOCK_GATE = $(TILE2_CLOCK_GATE)
build/ice_tile_macs2/synth/synth.v: build/ice_tile_macs2/synth/inputs.sha256
	@echo "synthesizing ice_tile_macs2"
	rm -rf $(@D)/stages
	$(call synthesize,ice_tile,$(@D),$(TILE_SDC),$(TILE2_RTL),,,$(call design_defines,$(TILE2_DESIGN)))
	cp $(TILE_SDC) $(@D)/synth.sdc
	@grep -h "FLOW-040" $(@D)/synth.log

build/ice_top_macs2/synth/inputs.sha256: $(TILE2_VIEW_LIB) FORCE
	$(call content_stamp,$(TOP2_SYNTH_INPUTS))

build/ice_top_macs2/synth/synth.v: build/ice_top_macs2/synth/inputs.sha256
	@echo "synthesizing ice_top_macs2"
	rm -rf $(@D)/stages
	$(call synthesize,ice_top,$(@D),$(TOP_SDC),$(TOP2_RTL),ice_tile,$(SRAM_LIBS) $(TILE2_VIEW_LIB),$(call design_defines,$(TOP2_DESIGN)))
	cp $(TOP_SDC) $(@D)/synth.sdc
	@grep -h "FLOW-040" $(@D)/synth.log

synth-tile: build/ice_tile/synth/synth.v
synth-top: build/ice_top/synth/synth.v
synth-tile-macs2: build/ice_tile_macs2/synth/synth.v
synth-top-macs2: build/ice_top_macs2/synth/synth.v
synth: synth-tile synth-top

# Place and route, from its own include, which starts from the netlists above
-include flow/pnr.mk
-include flow/route.mk
-include flow/handoff.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/register_files.mk
-include eco/eco.mk
-include tests/verify.mk
ifdef pnr_dir
$(call pnr_dir,ice_tile)/stamps/import: build/ice_tile/synth/synth.v
$(call pnr_dir,ice_top)/stamps/import: build/ice_top/synth/synth.v
$(call pnr_dir,ice_tile_macs2)/stamps/import: build/ice_tile_macs2/synth/synth.v
$(call pnr_dir,ice_top_macs2)/stamps/import: build/ice_top_macs2/synth/synth.v
endif

# Constraint checks before routing, on the placed DEF where there is one, else on the netlist
PLACED_DEF_ice_tile ?= build/ice_tile/pnr/placed.def
PLACED_DEF_ice_top ?= build/ice_top/pnr/placed.def
PLACED_DEF_ice_tile_macs2 ?= build/ice_tile_macs2/pnr/placed.def
PLACED_DEF_ice_top_macs2 ?= build/ice_top_macs2/pnr/placed.def
EARLY_CPUS ?= 0-3
early_input = $(or $(wildcard $(PLACED_DEF_$(1))),build/$(1)/synth/synth.v)

early-tile: $(call early_input,ice_tile)
	taskset -c $(EARLY_CPUS) signoff run signoff/ice_tile.toml --early $< -j 4

early-top: $(call early_input,ice_top)
	taskset -c $(EARLY_CPUS) signoff run signoff/ice_top.toml --early $< -j 4

early: early-tile early-top

# Testbench on the RTL, as CI runs it
bench:
	signoff run signoff/ice_top.toml --only lock,design,bench

# Vt mix of the synthesized netlists and of the final layouts
FINAL_NETLISTS ?= build/ice_tile/pnr/final.def build/ice_top/pnr/final.def
check-vt: build/ice_tile/synth/synth.v build/ice_top/synth/synth.v
	python3 scripts/slvt_share.py $^ $(wildcard $(FINAL_NETLISTS))

# Full sign-off from the layouts up: both levels to their hand-off views, the sign-off
# command on the tile and then the top, recording their figures in
# runs/signoff.csv, the project's own checks and the register-file note. Every step runs
# whatever the one before ended with, and the target fails if any did.
SIGNOFF_CPUS ?= 0-7
SIGNOFF_FLAGS ?= --record
signoff: handoff check-vt
	status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/ice_tile.toml --out build/signoff/ice_tile -j 8 $(SIGNOFF_FLAGS) || status=1; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/ice_top.toml --out build/signoff/ice_top -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j $(HANDOFF_SDC_SLOTS) handoff-sdc-sessions || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory register-files || status=1; \
	exit $$status

# Hashes of release 1.0's final DEF and GDS, the GDS without its dates, to compare with the
# README's reference build
release-hashes: $(call pnr_results,ice_tile)/6_final.gds $(call pnr_results,ice_top)/6_final.gds
	python3 scripts/gds_hash.py $(foreach level,ice_tile ice_top,$(call pnr_results,$(level))/6_final.def \
	  $(call pnr_results,$(level))/6_final.gds)

own-checks: pnr-check route-check-tile route-check-top read-nets-routed ir-share flat-timing xprop scan equiv \
	handoff-sdc-check bench-runs bench-runs-bad

# Full-rate derivative (MACS = 2): the same flow, checks and sign-off on its own levels. The
# timing, register-file and hand-off targets run again with the derivative's layouts, build
# folders and sign-off configurations in place of release 1.0's.
MACS2_TILE_DIR := $(CURDIR)/build/ice_tile_macs2/pnr/results/asap7/ice_tile_macs2/base
MACS2_TOP_DIR := $(CURDIR)/build/ice_top_macs2/pnr/results/asap7/ice_top_macs2/base
MACS2_SETTINGS := FLAT_TILE_DIR=$(MACS2_TILE_DIR) FLAT_TOP_DIR=$(MACS2_TOP_DIR) FLAT_BUILD=$(CURDIR)/build/flat_macs2 \
	RF_TILE_DIR=$(MACS2_TILE_DIR) RF_TOP_DIR=$(MACS2_TOP_DIR) RF_BUILD=$(CURDIR)/build/register_files_macs2 \
	RF_NOTE=$(CURDIR)/doc/register_files_macs2.rst RF_MACS=2 \
	HANDOFF_DIR=$(CURDIR)/build/handoff_macs2 HANDOFF_LAYOUT_ice_tile=ice_tile_macs2 HANDOFF_LAYOUT_ice_top=ice_top_macs2 \
	HANDOFF_SDC_DIR_ice_tile=$(MACS2_TILE_DIR) HANDOFF_SDC_DIR_ice_top=$(MACS2_TOP_DIR) \
	HANDOFF_SDC_TILE_VIEWS=$(CURDIR)/build/ice_tile_macs2/pnr/views \
	HANDOFF_SDC_RUN_ice_tile=build/signoff/ice_tile_macs2 HANDOFF_SDC_RUN_ice_top=build/signoff/ice_top_macs2 \
	HANDOFF_SDC_CONFIG_ice_tile=ice_tile_macs2 HANDOFF_SDC_CONFIG_ice_top=ice_top_macs2 \
	HANDOFF_SDC_EXTRACTION=$(CURDIR)/build/handoff_macs2/extraction HANDOFF_SDC_OUT=$(CURDIR)/build/handoff_macs2/sdc \
	HANDOFF_SDC_CHECK=$(CURDIR)/build/handoff_macs2/sdc_check
macs2 = $(MAKE) --no-print-directory $(MACS2_SETTINGS)

handoff-macs2:
	$(macs2) handoff

flat-timing-macs2:
	$(macs2) flat-timing

# The derivative's flat timing as an own check, which a row of the pending list can excuse
flat-timing-macs2-check:
	$(macs2) flat-sessions
	python3 scripts/own_check.py flat_timing_macs2 -- python3 $(FLAT_CHECKER) --dir $(CURDIR)/build/flat_macs2

register-files-macs2:
	$(macs2) register-files

read-nets-routed-macs2:
	$(macs2) read-nets-routed

handoff-sdc-check-macs2:
	$(macs2) handoff-sdc-check

# The hand-off SDC check's bad case on the derivative's tile
handoff-sdc-bad-macs2:
	$(macs2) handoff-sdc-bad

check-vt-macs2: build/ice_tile_macs2/synth/synth.v build/ice_top_macs2/synth/synth.v
	python3 scripts/slvt_share.py $^ $(wildcard build/ice_tile_macs2/pnr/final.def build/ice_top_macs2/pnr/final.def)

# Power, cells and area by kind and Vt of the derivative's routed levels, from the instance
# power of their last sign-off runs
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --lef $(PNR_LEFS)
power-breakdown-macs2:
	$(POWER_BREAKDOWN) --def build/ice_tile_macs2/pnr/final.def \
	  --power build/signoff/ice_tile_macs2/power/instances.tsv --label "ice_tile_macs2"
	$(POWER_BREAKDOWN) $(call pnr_views,ice_top_macs2)/ice_tile.lef --def build/ice_top_macs2/pnr/final.def \
	  --power build/signoff/ice_top_macs2/power/instances.tsv --label "ice_top_macs2"

# Spare cells of the derivative's routed levels by cluster, each cell area point within the
# stated reach of a cluster (Eindhoven-ICE plan, section Spare cells), and the list refusing
# release 1.0's tile, which has none
SPARE_LIST = python3 scripts/spare_list.py --lef $(PNR_LEFS)
spare-list-macs2: build/ice_tile_macs2/pnr/final.def build/ice_top_macs2/pnr/final.def
	$(SPARE_LIST) --reach 18 --config flow/ice_tile_macs2/config.mk --rst runs/spares_tile_macs2.rst $<
	$(SPARE_LIST) $(call pnr_views,ice_top_macs2)/ice_tile.lef --reach 55 --config flow/ice_top_macs2/config.mk \
	  --rst runs/spares_top_macs2.rst build/ice_top_macs2/pnr/final.def

spare-list-bad: build/ice_tile/pnr/final.def
	@$(SPARE_LIST) --reach 18 --config flow/ice_tile_macs2/config.mk $< > build/spare_list_bad.log 2>&1; status=$$?; \
	  cat build/spare_list_bad.log; test $$status -eq 1 && grep -q "FAIL: no spare clusters" build/spare_list_bad.log \
	  || { echo "spare_list passed a tile without spares"; exit 1; }

early-tile-macs2: $(call early_input,ice_tile_macs2)
	taskset -c $(EARLY_CPUS) signoff run signoff/ice_tile_macs2.toml --early $< -j 4

early-top-macs2: $(call early_input,ice_top_macs2)
	taskset -c $(EARLY_CPUS) signoff run signoff/ice_top_macs2.toml --early $< -j 4

# The derivative's sign-off, as make signoff runs release 1.0's
signoff-macs2: handoff-macs2 check-vt-macs2
	status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/ice_tile_macs2.toml --out build/signoff/ice_tile_macs2 -j 8 $(SIGNOFF_FLAGS) || status=1; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/ice_top_macs2.toml --out build/signoff/ice_top_macs2 -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(macs2) -j $(HANDOFF_SDC_SLOTS) handoff-sdc-sessions || status=1; \
	$(MAKE) --no-print-directory -k own-checks-macs2 || status=1; \
	$(MAKE) --no-print-directory register-files-macs2 || status=1; \
	exit $$status

# The derivative's tile after its metal-only ECO (eco/eco.mk): its sign-off, the top's sign-off
# and the flat timing on the same routed top with the ECO'd tile, and the top's DEF unchanged
ECO_TILE_DIR := $(CURDIR)/build/ice_tile_macs2/pnr/results/asap7/ice_tile_macs2/eco
ECO_TOP_DEF := build/ice_top_macs2/pnr/final.def
signoff-eco-macs2: eco-macs2 eco-top-gds-macs2 handoff-macs2
	status=0; before=$$(sha256sum < $(ECO_TOP_DEF)); \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/ice_tile_macs2_eco.toml --out build/signoff/ice_tile_macs2_eco -j 8 $(SIGNOFF_FLAGS) || status=1; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/ice_top_macs2_eco.toml --out build/signoff/ice_top_macs2_eco -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco-macs2 || status=1; \
	$(MAKE) --no-print-directory eco-bad-macs2 || status=1; \
	after=$$(sha256sum < $(ECO_TOP_DEF)); echo "top DEF before the ECO's runs: $${before%% *}, after: $${after%% *}"; \
	test "$$before" = "$$after" || { echo "the top's DEF changed"; status=1; }; \
	exit $$status

flat-timing-eco-macs2: eco-macs2
	$(MAKE) --no-print-directory FLAT_TILE_DIR=$(ECO_TILE_DIR) FLAT_TOP_DIR=$(MACS2_TOP_DIR) \
	  FLAT_BUILD=$(CURDIR)/build/flat_macs2_eco flat-sessions
	python3 scripts/own_check.py flat_timing_eco_macs2 -- python3 $(FLAT_CHECKER) --dir $(CURDIR)/build/flat_macs2_eco

.PHONY: signoff-eco-macs2 flat-timing-eco-macs2

own-checks-macs2: pnr-check-macs2 route-check-tile-macs2 route-check-top-macs2 read-nets-routed-macs2 ir-share-macs2 \
	flat-timing-macs2-check xprop-macs2 scan-macs2 equiv-macs2 handoff-sdc-check-macs2 spare-list-macs2 spare-list-bad \
	bench-runs-macs2

.PHONY: handoff-macs2 flat-timing-macs2 flat-timing-macs2-check register-files-macs2 read-nets-routed-macs2 handoff-sdc-check-macs2 handoff-sdc-bad-macs2 check-vt-macs2 \
	early-tile-macs2 early-top-macs2 signoff-macs2 own-checks-macs2 power-breakdown-macs2 spare-list-macs2 spare-list-bad

clean-synth:
	rm -rf build/ice_tile/synth build/ice_top/synth build/ice_tile_macs2/synth build/ice_top_macs2/synth

.PHONY: all FORCE synth synth-tile synth-top early early-tile early-top bench check-vt signoff own-checks clean-synth \
	release-hashes

# Continuous integration from a clean checkout: every test and check, the levels and the
# checks side by side. Sign-off and the checks run on cores 0 to 3, synthesis and layout
# on 4 to 11 (flow/pnr.mk, flow/route.mk), and the gate-level simulations and proofs on
# 12 to 14.
CI_DIR := $(CURDIR)/build/ci
CI_RESULTS := $(CI_DIR)/results.txt
CI_CPUS ?= 0-3
CI_LATE_CPUS ?= 4-11
CI_VERIFY_CPUS ?= 12-14
CI_MACS2_CPUS ?= 7-14
CI_LAYOUT := PNR_CPUS_ice_top=$(CI_LATE_CPUS) ROUTE_CPUS_ice_tile=$(CI_LATE_CPUS) ROUTE_CPUS_ice_top=$(CI_LATE_CPUS) \
	PNR_CPUS_ice_tile_macs2=11-14 PNR_CPUS_ice_top_macs2=$(CI_MACS2_CPUS) \
	ROUTE_CPUS_ice_tile_macs2=$(CI_MACS2_CPUS) ROUTE_CPUS_ice_top_macs2=$(CI_MACS2_CPUS)
ci_check = python3 scripts/own_check.py --results $(CI_RESULTS)
ci_pinned = taskset -c $(CI_CPUS)
ci_verify = taskset -c $(CI_VERIFY_CPUS) $(MAKE) --no-print-directory
TILE_DEF := $(call pnr_dir,ice_tile)/placed.def
TOP_DEF := $(call pnr_dir,ice_top)/placed.def
TILE_FINAL := $(call pnr_dir,ice_tile)/final.def
TOP_FINAL := $(call pnr_dir,ice_top)/final.def

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_RESULTS)
	$(MAKE) --no-print-directory -j 10 --output-sync=line $(CI_LAYOUT) ci-model ci-bench ci-tile ci-top ci-cases ci-verify \
	  ci-bench-macs2 ci-tile-macs2 ci-top-macs2 ci-verify-macs2
	@python3 scripts/own_check.py --summary $(CI_RESULTS)

ci-model:
	$(ci_check) --strict model -- python3 model/test_model.py

ci-bench:
	$(ci_check) --strict bench -- $(ci_pinned) signoff run signoff/ice_top.toml \
	  --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench -j 4

ci-cases: ci-route-cases
	$(ci_check) --strict check_cases -- $(MAKE) --no-print-directory pnr-check-cases

ci-tile: ci-early-tile ci-floorplan-tile ci-read-nets ci-read-nets-routed ci-utilization ci-slack-tile ci-route-tile
ci-top: ci-early-top ci-floorplan-top ci-vt ci-slack-top ci-route-top
ci-verify: ci-xprop ci-scan ci-equiv-tile ci-equiv-top ci-equiv-changed ci-flat ci-bench-runs

ci-early-tile: $(TILE_DEF)
	$(ci_check) --strict early_tile -- $(ci_pinned) signoff run signoff/ice_tile.toml --early $< -j 2

# The top's early check comes after the layout, so it takes the layout's cores
ci-early-top: $(TOP_DEF)
	$(ci_check) --strict early_top -- taskset -c $(CI_LATE_CPUS) signoff run signoff/ice_top.toml --early $< -j 6

ci-floorplan-tile: $(TILE_DEF)
	$(ci_check) floorplan_tile --input $< -- python3 scripts/check_floorplan.py --config flow/ice_tile/config.mk \
	  --limits signoff/ice_tile.limits.toml --lef $(PNR_LEFS) -- $<

ci-floorplan-top: $(TOP_DEF)
	$(ci_check) floorplan_top --input $< -- python3 scripts/check_floorplan.py --config flow/ice_top/config.mk \
	  --limits signoff/ice_top.limits.toml --lef $(PNR_LEFS) $(PNR_VIEWS)/ice_tile.lef -- $<

ci-read-nets: $(TILE_FINAL)
	$(ci_check) read_nets --input $< -- python3 scripts/read_nets.py --lef $(PNR_LEFS) -- $<
	$(ci_check) --strict read_nets_bad -- $(MAKE) --no-print-directory read-nets-bad

# The routed read nets' wire by the note's measure, and the measure refusing a cut wire
ci-read-nets-routed: $(TILE_FINAL)
	$(ci_check) read_nets_routed --input $< -- $(RF_NETS) $< --check
	$(ci_check) --strict read_nets_routed_bad -- $(MAKE) --no-print-directory register-files-bad-wire

ci-utilization: $(TILE_DEF)
	$(ci_check) tile_utilization --input $< -- python3 scripts/tile_utilization.py --lef $(PNR_LEFS) -- $<

ci-slack-tile: ice_tile-place
	$(ci_check) place_slack_tile -- python3 scripts/place_slack.py $(call pnr_dir,ice_tile)/place_timing.rpt

ci-slack-top: ice_top-place
	$(ci_check) place_slack_top -- python3 scripts/place_slack.py $(call pnr_dir,ice_top)/place_timing.rpt

ci-vt: $(TILE_DEF) $(TOP_DEF)
	$(ci_check) slvt_share $(addprefix --input ,$^) -- python3 scripts/slvt_share.py \
	  build/ice_tile/synth/synth.v build/ice_top/synth/synth.v $^

# Routed layouts: router markers, unrouted nets, macros, supplies and final slack
ci-route-tile: ice_tile-routed
	$(ci_check) route_check_tile --input $(call pnr_results,ice_tile)/6_final.def -- \
	  $(call route_check,ice_tile) --key route_check_tile

ci-route-top: ice_top-routed
	$(ci_check) route_check_top --input $(call pnr_results,ice_top)/6_final.def -- \
	  $(call route_check,ice_top) --key route_check_top

ci-route-cases: ice_tile-routed
	$(ci_check) --strict route_check_cases -- $(MAKE) --no-print-directory route-check-cases

# Flat timing across the hierarchy, its sessions first, then the check; and the check
# refusing tiles without their parasitics
ci-flat: $(TILE_FINAL) $(TOP_FINAL)
	$(ci_check) --strict flat_sessions -- $(MAKE) --no-print-directory $(FLAT_REPORTS)
	$(ci_check) flat_timing -- python3 $(FLAT_CHECKER) --dir $(FLAT_BUILD)
	$(ci_check) --strict flat_timing_bad -- $(MAKE) --no-print-directory flat-timing-bad

# Four-state reset, scan shift through the routed netlists, and proofs of the routed
# netlists against the RTL, with one changed gate that must be told apart
ci-xprop:
	$(ci_check) --strict xprop -- $(ci_verify) xprop

ci-scan: $(TILE_FINAL) $(TOP_FINAL)
	$(ci_check) --strict scan -- $(ci_verify) scan

ci-equiv-tile: $(TILE_FINAL)
	$(ci_check) --strict equiv_tile -- $(ci_verify) equiv-tile

ci-equiv-top: $(TOP_FINAL)
	$(ci_check) --strict equiv_top -- $(ci_verify) equiv-top

ci-equiv-changed: $(TILE_FINAL)
	$(ci_check) --strict equiv_changed -- $(ci_verify) equiv-changed

# The run list's lines that the sign-off's bench leaves out, on the RTL and both netlists, and
# the same runs on changed cases, which must fail
ci-bench-runs: $(TILE_FINAL) $(TOP_FINAL)
	$(ci_check) bench_runs -- $(ci_verify) bench-runs
	$(ci_check) --strict bench_runs_bad -- $(ci_verify) bench-runs-bad

# The derivative's levels, checks and proofs, beside release 1.0's. Its bench runs first on the
# cores that the proofs take later.
TILE2_DEF := $(call pnr_dir,ice_tile_macs2)/placed.def
TOP2_DEF := $(call pnr_dir,ice_top_macs2)/placed.def
TILE2_FINAL := $(call pnr_dir,ice_tile_macs2)/final.def
TOP2_FINAL := $(call pnr_dir,ice_top_macs2)/final.def

ci-bench-macs2:
	$(ci_check) --strict bench_macs2 -- taskset -c $(CI_VERIFY_CPUS) signoff run signoff/ice_top_macs2.toml \
	  --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench_macs2 -j 3

ci-tile-macs2: ci-early-tile-macs2 ci-floorplan-tile-macs2 ci-read-nets-macs2 ci-read-nets-routed-macs2 \
	ci-utilization-macs2 ci-slack-tile-macs2 ci-route-tile-macs2
ci-top-macs2: ci-early-top-macs2 ci-floorplan-top-macs2 ci-vt-macs2 ci-slack-top-macs2 ci-route-top-macs2
ci-verify-macs2: ci-xprop-macs2 ci-scan-macs2 ci-equiv-tile-macs2 ci-equiv-top-macs2 ci-flat-macs2 \
	ci-bench-runs-macs2

ci-early-tile-macs2: $(TILE2_DEF)
	$(ci_check) --strict early_tile_macs2 -- $(ci_pinned) signoff run signoff/ice_tile_macs2.toml --early $< -j 2

ci-early-top-macs2: $(TOP2_DEF)
	$(ci_check) --strict early_top_macs2 -- taskset -c $(CI_MACS2_CPUS) signoff run signoff/ice_top_macs2.toml --early $< -j 6

ci-floorplan-tile-macs2: $(TILE2_DEF)
	$(ci_check) floorplan_tile_macs2 --input $< -- python3 scripts/check_floorplan.py --config flow/ice_tile_macs2/config.mk \
	  --limits signoff/ice_tile_macs2.limits.toml --lef $(PNR_LEFS) -- $<

ci-floorplan-top-macs2: $(TOP2_DEF)
	$(ci_check) floorplan_top_macs2 --input $< -- python3 scripts/check_floorplan.py --config flow/ice_top_macs2/config.mk \
	  --limits signoff/ice_top_macs2.limits.toml --lef $(PNR_LEFS) $(call pnr_views,ice_top_macs2)/ice_tile.lef -- $<

ci-read-nets-macs2: $(TILE2_FINAL)
	$(ci_check) read_nets_macs2 --input $< -- python3 scripts/read_nets.py --lef $(PNR_LEFS) -- $<

ci-read-nets-routed-macs2: $(TILE2_FINAL)
	$(ci_check) read_nets_routed_macs2 --input $< -- $(RF_NETS) $(MACS2_TILE_DIR)/6_final.def --check

ci-utilization-macs2: $(TILE2_DEF)
	$(ci_check) tile_utilization_macs2 --input $< -- python3 scripts/tile_utilization.py --lef $(PNR_LEFS) -- $<

ci-slack-tile-macs2: ice_tile_macs2-place
	$(ci_check) place_slack_tile_macs2 -- python3 scripts/place_slack.py $(call pnr_dir,ice_tile_macs2)/place_timing.rpt

ci-slack-top-macs2: ice_top_macs2-place
	$(ci_check) place_slack_top_macs2 -- python3 scripts/place_slack.py $(call pnr_dir,ice_top_macs2)/place_timing.rpt

ci-vt-macs2: $(TILE2_DEF) $(TOP2_DEF)
	$(ci_check) slvt_share_macs2 $(addprefix --input ,$^) -- python3 scripts/slvt_share.py \
	  build/ice_tile_macs2/synth/synth.v build/ice_top_macs2/synth/synth.v $^

ci-route-tile-macs2: ice_tile_macs2-routed
	$(ci_check) route_check_tile_macs2 --input $(call pnr_results,ice_tile_macs2)/6_final.def -- \
	  $(call route_check,ice_tile_macs2) --key route_check_tile_macs2

ci-route-top-macs2: ice_top_macs2-routed
	$(ci_check) route_check_top_macs2 --input $(call pnr_results,ice_top_macs2)/6_final.def -- \
	  $(call route_check,ice_top_macs2) --key route_check_top_macs2

ci-flat-macs2: $(TILE2_FINAL) $(TOP2_FINAL)
	$(ci_check) --strict flat_sessions_macs2 -- $(macs2) flat-sessions
	$(ci_check) flat_timing_macs2 -- python3 $(FLAT_CHECKER) --dir $(CURDIR)/build/flat_macs2

ci-xprop-macs2:
	$(ci_check) --strict xprop_macs2 -- $(ci_verify) xprop-macs2

ci-scan-macs2: $(TILE2_FINAL) $(TOP2_FINAL)
	$(ci_check) --strict scan_macs2 -- $(ci_verify) scan-macs2

ci-equiv-tile-macs2: $(TILE2_FINAL)
	$(ci_check) --strict equiv_tile_macs2 -- $(ci_verify) equiv-tile-macs2

ci-equiv-top-macs2: $(TOP2_FINAL)
	$(ci_check) --strict equiv_top_macs2 -- $(ci_verify) equiv-top-macs2

ci-bench-runs-macs2: $(TILE2_FINAL) $(TOP2_FINAL)
	$(ci_check) bench_runs_macs2 -- $(ci_verify) bench-runs-macs2

.PHONY: ci-bench-macs2 ci-tile-macs2 ci-top-macs2 ci-verify-macs2 ci-early-tile-macs2 ci-early-top-macs2 \
	ci-floorplan-tile-macs2 ci-floorplan-top-macs2 ci-read-nets-macs2 ci-read-nets-routed-macs2 ci-utilization-macs2 \
	ci-slack-tile-macs2 ci-slack-top-macs2 ci-vt-macs2 ci-route-tile-macs2 ci-route-top-macs2 ci-flat-macs2 \
	ci-xprop-macs2 ci-scan-macs2 ci-equiv-tile-macs2 ci-equiv-top-macs2 ci-bench-runs-macs2

.PHONY: ci ci-model ci-bench ci-cases ci-tile ci-top ci-verify ci-early-tile ci-early-top ci-floorplan-tile \
	ci-floorplan-top ci-read-nets ci-read-nets-routed ci-utilization ci-slack-tile ci-slack-top ci-vt ci-xprop ci-scan \
	ci-equiv-tile ci-equiv-top ci-equiv-changed ci-route-tile ci-route-top ci-route-cases ci-flat ci-bench-runs
