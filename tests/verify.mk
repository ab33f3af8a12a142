# Checks beyond the testbench: four-state reset, scan shift and equivalence

VERIFY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VERIFY_ROOT)/tools/verify_tools.mk

# Routed layouts of both levels, and the tile's abstract for the top
VERIFY_TILE_DEF ?= build/ice_tile/pnr/final.def
VERIFY_TOP_DEF ?= build/ice_top/pnr/final.def
VERIFY_TILE_LEF ?= build/ice_tile/pnr/views/ice_tile.lef
VERIFY_TILE_STAGES ?= build/ice_tile/synth/stages
VERIFY_TILE_SYNTH ?= build/ice_tile/synth/synth.v
VERIFY_TOP_SYNTH ?= build/ice_top/synth/synth.v
VERIFY_TOP_STAGES ?= build/ice_top/synth/stages

# The full-rate derivative: the same modules from the same RTL with its design files' defines
VERIFY_MACS2_TILE_DESIGN ?= designs/ice_tile_macs2.json
VERIFY_MACS2_TOP_DESIGN ?= designs/ice_top_macs2.json
VERIFY_MACS2_TILE_DEF ?= build/ice_tile_macs2/pnr/final.def
VERIFY_MACS2_TOP_DEF ?= build/ice_top_macs2/pnr/final.def
VERIFY_MACS2_TILE_LEF ?= build/ice_tile_macs2/pnr/views/ice_tile.lef
VERIFY_MACS2_TILE_STAGES ?= build/ice_tile_macs2/synth/stages
VERIFY_MACS2_TILE_SYNTH ?= build/ice_tile_macs2/synth/synth.v
VERIFY_MACS2_TOP_SYNTH ?= build/ice_top_macs2/synth/synth.v
VERIFY_MACS2_TOP_STAGES ?= build/ice_top_macs2/synth/stages
VERIFY_MACS2_BUILD ?= build/verif_macs2

verify_lef_dir := $(FLOW_HOME)/platforms/asap7/lef
VERIFY_LEFS := $(verify_lef_dir)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(verify_lef_dir)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(verify_lef_dir)/fakeram_256x128.lef $(verify_lef_dir)/fakeram_256x64.lef
verify_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
verify_defines = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines", {}); \
	print(" ".join(f"{k}={v}" for k, v in d.items()))' $(1))

# The equivalence check refuses paths through links, and build is one
verify_real_folder = $(shell mkdir -p $(1) && cd $(1) && pwd -P)
verify_real_build = $(call verify_real_folder,build/verif)

xprop:
	$(four_state_sim) tests/xprop/run.sh

scan:
	$(four_state_sim) TILE_DEF=$(VERIFY_TILE_DEF) TOP_DEF=$(VERIFY_TOP_DEF) \
	  TILE_LEF=$(VERIFY_TILE_LEF) tests/scan/run.sh

# The derivative's runs read the same scripts with its design files and layouts
xprop-macs2:
	$(four_state_sim) $(four_state_sim_define) VERIFY_BUILD=$(VERIFY_MACS2_BUILD) \
	  TILE_DESIGN=$(VERIFY_MACS2_TILE_DESIGN) TOP_DESIGN=$(VERIFY_MACS2_TOP_DESIGN) tests/xprop/run.sh

scan-macs2:
	$(four_state_sim) VERIFY_BUILD=$(VERIFY_MACS2_BUILD) TILE_DEF=$(VERIFY_MACS2_TILE_DEF) \
	  TOP_DEF=$(VERIFY_MACS2_TOP_DEF) TILE_LEF=$(VERIFY_MACS2_TILE_LEF) tests/scan/run.sh

# The run list's lines that the design file's bench leaves out, on the RTL and on the
# synthesized and routed netlists; and the same runs on cases with their last report word
# changed, which must all fail
bench-runs:
	$(four_state_sim) $(four_state_starts) TILE_DEF=$(VERIFY_TILE_DEF) TOP_DEF=$(VERIFY_TOP_DEF) \
	  TILE_LEF=$(VERIFY_TILE_LEF) TILE_SYNTH=$(VERIFY_TILE_SYNTH) TOP_SYNTH=$(VERIFY_TOP_SYNTH) tests/bench_runs/run.sh

bench-runs-macs2:
	$(four_state_sim) $(four_state_starts) DESIGN=$(VERIFY_MACS2_TOP_DESIGN) VERIFY_BUILD=$(VERIFY_MACS2_BUILD) \
	  TILE_DEF=$(VERIFY_MACS2_TILE_DEF) TOP_DEF=$(VERIFY_MACS2_TOP_DEF) TILE_LEF=$(VERIFY_MACS2_TILE_LEF) \
	  TILE_SYNTH=$(VERIFY_MACS2_TILE_SYNTH) TOP_SYNTH=$(VERIFY_MACS2_TOP_SYNTH) tests/bench_runs/run.sh

BENCH_RUNS_BAD = build/verif_bad
bench-runs-bad:
	python3 tests/bench_runs/changed_cases.py tests/cases $(BENCH_RUNS_BAD)/cases
	@$(four_state_sim) $(four_state_starts) VERIFY_BUILD=$(BENCH_RUNS_BAD) CASES=$(BENCH_RUNS_BAD)/cases NETLISTS=final \
	  TILE_DEF=$(VERIFY_TILE_DEF) TOP_DEF=$(VERIFY_TOP_DEF) TILE_LEF=$(VERIFY_TILE_LEF) \
	  tests/bench_runs/run.sh > $(BENCH_RUNS_BAD)/run.log 2>&1; status=$$?; cat $(BENCH_RUNS_BAD)/run.log; \
	  if [ $$status -eq 1 ] && grep -q "^bench runs: FAIL, 0 passed" $(BENCH_RUNS_BAD)/run.log; then \
	    echo "bench runs: every run of the changed cases failed, as it must"; \
	  else \
	    echo "bench runs: the changed cases were not refused by every run (exit $$status)"; exit 1; \
	  fi

# Inputs of one level's proof, in FOLDER/in. The synthesis stages name the boxes without
# defining them, so each stage gets the boxes' definitions too, or no stage can guide the search.
# The reference is built from DESIGN (designs/TOP.json if not given) with its defines.
# $(call equiv_inputs,TOP,FOLDER,DEF,LEFS,BLACKBOXES,STAGES,BREAK,DESIGN)
equiv_defines = $(call verify_defines,$(or $(2),designs/$(1).json))
define equiv_inputs
	@echo "equivalence: $(1) from $(3)$(if $(7), with one gate changed)$(if $(call equiv_defines,$(1),$(8)),$(comma) RTL with $(call equiv_defines,$(1),$(8)))"
	rm -rf $(2) && mkdir -p $(2)/in
	@$(call equiv_reference,$(1),$(2),$(call verify_sources,$(or $(8),designs/$(1).json)),$(5),$(call equiv_defines,$(1),$(8)))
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

# Proofs of the derivative against the RTL with its defines, and its own changed gate
EQUIV_MACS2 = $(call verify_real_folder,$(VERIFY_MACS2_BUILD))/equiv

equiv-tile-macs2:
	$(call equiv_inputs,ice_tile,$(EQUIV_MACS2)/ice_tile,$(VERIFY_MACS2_TILE_DEF),$(VERIFY_LEFS),,$(VERIFY_MACS2_TILE_STAGES),,$(VERIFY_MACS2_TILE_DESIGN))
	$(call equiv_prove,ice_tile at MACS = 2,$(EQUIV_MACS2)/ice_tile,equal)

equiv-top-macs2:
	$(call equiv_inputs,ice_top,$(EQUIV_MACS2)/ice_top,$(VERIFY_MACS2_TOP_DEF),$(VERIFY_LEFS) $(VERIFY_MACS2_TILE_LEF),ice_tile,$(VERIFY_MACS2_TOP_STAGES),,$(VERIFY_MACS2_TOP_DESIGN))
	$(call equiv_prove,ice_top at MACS = 2,$(EQUIV_MACS2)/ice_top,equal)

equiv-changed-macs2:
	$(call equiv_inputs,ice_tile,$(EQUIV_MACS2)/ice_tile_changed,$(VERIFY_MACS2_TILE_DEF),$(VERIFY_LEFS),,$(VERIFY_MACS2_TILE_STAGES),AND2,$(VERIFY_MACS2_TILE_DESIGN))
	$(call equiv_prove,changed ice_tile at MACS = 2,$(EQUIV_MACS2)/ice_tile_changed,different)

equiv-macs2: equiv-tile-macs2 equiv-top-macs2 equiv-changed-macs2

verify: xprop scan equiv bench-runs

verify-macs2: xprop-macs2 scan-macs2 equiv-macs2 bench-runs-macs2

.PHONY: xprop scan equiv equiv-tile equiv-top equiv-changed verify bench-runs bench-runs-macs2 bench-runs-bad
.PHONY: xprop-macs2 scan-macs2 equiv-macs2 equiv-tile-macs2 equiv-top-macs2 equiv-changed-macs2 verify-macs2
