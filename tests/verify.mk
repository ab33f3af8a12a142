# Checks beyond the testbench: four-state reset, scan shift and equivalence

VERIFY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VERIFY_ROOT)/tools/verify_tools.mk

# Routed layouts of both levels, and the tile's abstract for the top
VERIFY_TILE_DEF ?= build/ice_tile/pnr/final.def
VERIFY_TOP_DEF ?= build/ice_top/pnr/final.def
VERIFY_TILE_LEF ?= build/ice_tile/pnr/views/ice_tile.lef
VERIFY_TILE_STAGES ?= build/ice_tile/synth/stages
VERIFY_TOP_STAGES ?= build/ice_top/synth/stages

verify_lef_dir := $(FLOW_HOME)/platforms/asap7/lef
VERIFY_LEFS := $(verify_lef_dir)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(verify_lef_dir)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(verify_lef_dir)/fakeram_256x128.lef $(verify_lef_dir)/fakeram_256x64.lef
verify_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The equivalence check refuses paths through links, and build is one
verify_real_build = $(shell mkdir -p build/verif && cd build/verif && pwd -P)

xprop:
	$(four_state_sim) tests/xprop/run.sh

scan:
	$(four_state_sim) TILE_DEF=$(VERIFY_TILE_DEF) TOP_DEF=$(VERIFY_TOP_DEF) \
	  TILE_LEF=$(VERIFY_TILE_LEF) tests/scan/run.sh

# Inputs of one level's proof, in FOLDER/in. The synthesis stages name the boxes without
# defining them, so each stage gets the boxes' definitions too, or no stage can guide the search.
# $(call equiv_inputs,TOP,FOLDER,DEF,LEFS,BLACKBOXES,STAGES,BREAK)
define equiv_inputs
	@echo "equivalence: $(1) from $(3)$(if $(7), with one gate changed)"
	rm -rf $(2) && mkdir -p $(2)/in
	@$(call equiv_reference,$(1),$(2),$(call verify_sources,designs/$(1).json),$(5))
	@NETLIST_LEFS="$(4)" NETLIST_DEF=$(3) NETLIST_OUT=$(2)/placed.v NETLIST_BREAK=$(7) \
	  openroad -no_splash -exit tests/equiv/functional_netlist.tcl > $(2)/netlist.log 2>&1 \
	  || { tail -5 $(2)/netlist.log; exit 1; }
	@grep "^netlist:" $(2)/netlist.log
	python3 tests/equiv/drop_ports.py $(2)/placed.v $(2)/in/net.v scan_out
	$(if $(wildcard $(6)),cp -r $(6) $(2)/in/stages)
	$(if $(and $(wildcard $(6)),$(5)),for stage in $(2)/in/stages/*.v; do cat $(2)/in/ref.v.boxes >> $$stage; done)
	@$(call equiv_job,$(1),$(2),$(if $(wildcard $(6)),in/stages))
endef

EQUIV_TILE = $(verify_real_build)/equiv/ice_tile
EQUIV_TOP = $(verify_real_build)/equiv/ice_top
EQUIV_BAD = $(verify_real_build)/equiv/ice_tile_changed

equiv-tile:
	$(call equiv_inputs,ice_tile,$(EQUIV_TILE),$(VERIFY_TILE_DEF),$(VERIFY_LEFS),,$(VERIFY_TILE_STAGES),)
	$(call equiv_prove,ice_tile,$(EQUIV_TILE),equal)

equiv-top:
	$(call equiv_inputs,ice_top,$(EQUIV_TOP),$(VERIFY_TOP_DEF),$(VERIFY_LEFS) $(VERIFY_TILE_LEF),ice_tile,$(VERIFY_TOP_STAGES),)
	$(call equiv_prove,ice_top,$(EQUIV_TOP),equal)

# The tile with one AND gate made an OR must be told apart
equiv-changed:
	$(call equiv_inputs,ice_tile,$(EQUIV_BAD),$(VERIFY_TILE_DEF),$(VERIFY_LEFS),,$(VERIFY_TILE_STAGES),AND2)
	$(call equiv_prove,changed ice_tile,$(EQUIV_BAD),different)

equiv: equiv-tile equiv-top equiv-changed

verify: xprop scan equiv

.PHONY: xprop scan equiv equiv-tile equiv-top equiv-changed verify
