# Register-file note from the routed tile and its flat timing

RF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(RF_ROOT)/tools/flat_tools.mk

# Layout, build folder, cores and threads
RF_TILE_DIR ?= $(RF_ROOT)/build/ice_tile/pnr/results/asap7/ice_tile/base
RF_TOP_DIR ?= $(RF_ROOT)/build/ice_top/pnr/results/asap7/ice_top/base
RF_BUILD ?= $(RF_ROOT)/build/register_files
RF_CPUS ?= 2,3
RF_THREADS ?= 2

RF_SCRIPT := $(RF_ROOT)/flow/flat/register_files.tcl
RF_SCRIPTS := $(RF_SCRIPT) $(RF_ROOT)/flow/flat/read_layout.tcl
RF_GENERATOR := $(RF_ROOT)/scripts/register_files.py
RF_NOTE := $(RF_ROOT)/doc/register_files.rst
RF_MACS ?= 1
RF_CORNERS := slow fast
RF_REPORTS := $(foreach corner,$(RF_CORNERS),$(RF_BUILD)/func_$(corner).rpt)
RF_LAYOUT = $(addprefix $(RF_TILE_DIR)/,6_final.v 6_final.spef 6_final.def) \
	$(addprefix $(RF_TOP_DIR)/,6_final.v 6_final.spef 6_final.def)
RF_SDC := $(RF_ROOT)/flow/constraints/ice_top_func.sdc
RF_SDC_PROCS := /opt/signoff/sdc.tcl
RF_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cell libraries of a corner as the platform lists them, and the banks' typical views
RF_LIB_LIST_slow := WC_NLDM_LIB_FILES
RF_LIB_LIST_fast := BC_NLDM_LIB_FILES
RF_SRAM_LIBS := $(foreach name,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
rf_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RF_ROOT)/flow/ice_top/config.mk print-$(RF_LIB_LIST_$(1)) | sed 's/^[^:]*: //') \
	$(RF_SRAM_LIBS)

# Banks, whose clock pins the port budgets never count from, as the top's sign-off leaves them out
RF_MACROS := fakeram_256x128 fakeram_256x64

# Content stamp: rewritten only when the hash of the files or the settings changes
define rf_stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# One session: $(call rf_run,CORNER,REPORT). It times with the flat check's timer settings.
rf_run = @start=$$(date +%s); \
	FLAT_CORNER=$(1) FLAT_LIBS='$(call rf_libs,$(1))' \
	FLAT_TILE_NETLIST=$(RF_TILE_DIR)/6_final.v FLAT_TILE_SPEF=$(RF_TILE_DIR)/6_final.spef \
	FLAT_TOP_NETLIST=$(RF_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(RF_TOP_DIR)/6_final.spef \
	FLAT_TOP_DEF=$(RF_TOP_DIR)/6_final.def FLAT_SDC=$(RF_SDC) FLAT_REPORT=$(2) \
	FLAT_MODE=func FLAT_WORK=$(dir $(2)) FLAT_MACROS='$(RF_MACROS)' FLAT_TIMER_SETTINGS='$(FLAT_TIMER_SETTINGS)' \
	taskset -c $(RF_CPUS) $(call flat_session,$(RF_SCRIPT),$(2:.rpt=.log)); \
	echo "$(notdir $(2)): $$(( $$(date +%s) - start )) s, log in $(2:.rpt=.log)"

# Layout and constraints shared by the sessions
$(RF_BUILD)/stamps/layout: FORCE
	$(call rf_stamp,$(RF_LAYOUT) $(RF_SCRIPTS) $(RF_SDC) $(RF_SDC_PROCS) $(RF_ROOT)/tools/flat_tools.mk,$(RF_TILE_DIR) $(RF_TOP_DIR) $(RF_MACROS))

# One session for each corner
define rf_session_rules
$(RF_BUILD)/stamps/func_$(1): $(RF_BUILD)/stamps/layout FORCE
	$$(call rf_stamp,$$<,$$(call rf_libs,$(1)))

$(RF_BUILD)/func_$(1).rpt: $(RF_BUILD)/stamps/func_$(1)
	@echo "register files: read paths at the $(1) corner"
	$$(call rf_run,$(1),$$@)
endef

$(foreach corner,$(RF_CORNERS),$(eval $(call rf_session_rules,$(corner))))

# The timer's command takes its thread count from FLAT_THREADS
$(RF_REPORTS): FLAT_THREADS = $(RF_THREADS)

# Write the note from the reports and the tile's layout
register-files: $(RF_REPORTS)
	python3 $(RF_GENERATOR) --reports $(RF_REPORTS) --stamp $(RF_BUILD)/stamps/layout \
	  --tile-def $(RF_TILE_DIR)/6_final.def --lef $(RF_LEFS) --out $(RF_NOTE)$(if $(filter-out 1,$(RF_MACS)), --macs $(RF_MACS))

# The generator must refuse a report cut short. The fast report loses its last half,
# which takes its end line and the paths of the last copies.
RF_BAD := $(RF_BUILD)/bad

register-files-bad: $(RF_REPORTS)
	@mkdir -p $(RF_BAD) && rm -f $(RF_BAD)/register_files.rst
	cp $(RF_BUILD)/func_slow.rpt $(RF_BAD)/func_slow.rpt
	head -n $$(( $$(wc -l < $(RF_BUILD)/func_fast.rpt) / 2 )) $(RF_BUILD)/func_fast.rpt > $(RF_BAD)/func_fast.rpt
	@python3 $(RF_GENERATOR) --reports $(RF_BAD)/func_slow.rpt $(RF_BAD)/func_fast.rpt --stamp $(RF_BUILD)/stamps/layout \
	  --tile-def $(RF_TILE_DIR)/6_final.def --lef $(RF_LEFS) --out $(RF_BAD)/register_files.rst > $(RF_BAD)/generator.log 2>&1; \
	  status=$$?; cat $(RF_BAD)/generator.log; \
	  test $$status -eq 1 && grep -q "FAIL.*func_fast.rpt.*end of report" $(RF_BAD)/generator.log \
	  && test ! -e $(RF_BAD)/register_files.rst \
	  || { echo "register_files accepted a truncated report"; exit 1; }
	@echo "register_files refused the truncated report"

# The routed distance must fail on a net whose wire was cut. The copy of the tile's DEF loses
# the longest wire of the sample file's read net with the most wire, which parts its tree.
RF_BAD_WIRE := $(RF_BUILD)/bad_wire
RF_NETS = python3 $(RF_GENERATOR) --nets-only --lef $(RF_LEFS) --tile-def

# Two passes over the DEF: find the net's longest two-point wire, then copy every other line
RF_CUT_WIRE = FNR == 1 { pass++; nets = 0 } \
	/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	nets && $$1 == "-" { name = $$2; gsub(/\\/, "", name); inside = name == net } \
	pass == 1 && inside && $$1 == "NEW" && $$3 == "(" && $$7 == "(" && !/;/ { \
	  size = $$8 == "*" ? $$9 - $$5 : $$8 - $$4; if (size < 0) size = -size; \
	  if (size > longest) { longest = size; cut = FNR } } \
	inside && /;[ \t]*$$/ { inside = 0 } \
	pass == 2 && FNR != cut { print } \
	END { if (!cut) { print "no wire of " net > "/dev/stderr"; exit 1 } }

register-files-bad-wire:
	@mkdir -p $(RF_BAD_WIRE)
	taskset -c $(RF_CPUS) $(RF_NETS) $(RF_TILE_DIR)/6_final.def > $(RF_BAD_WIRE)/good.log 2>&1 \
	  || { cat $(RF_BAD_WIRE)/good.log; exit 1; }
	net=$$(sed -n 's/^register_files: u_sample_rf: .* most wire \([^ ]*\) .*/\1/p' $(RF_BAD_WIRE)/good.log); \
	  test -n "$$net" || { echo "no read net with the most wire in $(RF_BAD_WIRE)/good.log"; exit 1; }; \
	  echo "$$net" > $(RF_BAD_WIRE)/net; \
	  awk -v net="$$net" '$(RF_CUT_WIRE)' $(RF_TILE_DIR)/6_final.def $(RF_TILE_DIR)/6_final.def \
	    > $(RF_BAD_WIRE)/6_final.def
	@diff $(RF_TILE_DIR)/6_final.def $(RF_BAD_WIRE)/6_final.def > $(RF_BAD_WIRE)/cut.diff; \
	  test $$(grep -c '^<' $(RF_BAD_WIRE)/cut.diff) -eq 1 && test $$(grep -c '^>' $(RF_BAD_WIRE)/cut.diff) -eq 0 \
	  || { echo "the copy of the DEF does not lack exactly one line"; exit 1; }; \
	  echo "cut from $$(cat $(RF_BAD_WIRE)/net):$$(sed -n 's/^<//p' $(RF_BAD_WIRE)/cut.diff)"
	@taskset -c $(RF_CPUS) $(RF_NETS) $(RF_BAD_WIRE)/6_final.def > $(RF_BAD_WIRE)/generator.log 2>&1; \
	  status=$$?; cat $(RF_BAD_WIRE)/generator.log; \
	  test $$status -eq 1 && grep -q "FAIL: .*read net $$(cat $(RF_BAD_WIRE)/net): load .* is not reached" \
	    $(RF_BAD_WIRE)/generator.log \
	  || { echo "register_files measured a read net whose wire was cut"; exit 1; }
	@echo "register_files refused the read net whose wire was cut"

# The read-net check must fail on a net with too much wire. The copy of the tile's DEF gives
# the read net with the most wire one more segment of 41 um.
RF_BAD_LENGTH := $(RF_BUILD)/bad_length
RF_READ_NETS = python3 $(RF_ROOT)/scripts/read_nets.py --lef $(RF_LEFS) --
RF_ADD_WIRE = /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	nets && $$1 == "-" { name = $$2; gsub(/\\/, "", name); inside = name == net } \
	{ print } \
	inside && $$1 == "+" && $$2 == "ROUTED" && !/;/ && !added { printf "      NEW M2 ( 0 0 ) ( %d 0 )\n", 41 * units; added = 1 } \
	END { if (!added) { print "no wire of " net > "/dev/stderr"; exit 1 } }

read-nets-bad:
	@mkdir -p $(RF_BAD_LENGTH)
	taskset -c $(RF_CPUS) $(RF_READ_NETS) $(RF_TILE_DIR)/6_final.def > $(RF_BAD_LENGTH)/good.log 2>&1 \
	  || { cat $(RF_BAD_LENGTH)/good.log; exit 1; }
	net=$$(awk '$$2 == "um" { print $$3; exit }' $(RF_BAD_LENGTH)/good.log); \
	  test -n "$$net" || { echo "no read net listed in $(RF_BAD_LENGTH)/good.log"; exit 1; }; \
	  echo "$$net" > $(RF_BAD_LENGTH)/net; \
	  awk -v net="$$net" '$(RF_ADD_WIRE)' $(RF_TILE_DIR)/6_final.def > $(RF_BAD_LENGTH)/6_final.def
	@taskset -c $(RF_CPUS) $(RF_READ_NETS) $(RF_BAD_LENGTH)/6_final.def > $(RF_BAD_LENGTH)/check.log 2>&1; \
	  status=$$?; cat $(RF_BAD_LENGTH)/check.log; \
	  test $$status -eq 1 && grep -q "FAIL: .* 1 over 40.0 um" $(RF_BAD_LENGTH)/check.log \
	  || { echo "read_nets passed a read net with 41 um more wire"; exit 1; }
	@echo "read_nets refused $$(cat $(RF_BAD_LENGTH)/net) with 41 um more wire"

# The sessions share two cores, so they run one at a time
.NOTPARALLEL: register-files register-files-bad register-files-bad-wire read-nets-bad
.PHONY: register-files register-files-bad register-files-bad-wire read-nets-bad FORCE
FORCE:

# The read nets' routed wire against the specification's 40 um, as an own check that a row
# of the pending list can excuse
read-nets-routed:
	python3 $(RF_ROOT)/scripts/own_check.py read_nets_routed -- $(RF_NETS) $(RF_TILE_DIR)/6_final.def --check

.PHONY: read-nets-routed
