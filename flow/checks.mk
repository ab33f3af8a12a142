# Checks of the routed levels and of the shared IR drop

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef pnr_dir
include $(CHECKS_ROOT)/flow/pnr.mk
endif

CHECKS_BUILD ?= $(PNR_BUILD)/checks
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases

# Routed-layout check of each level, on what its flow folder holds. Build the level first
# with LEVEL-routed. ROUTE_CHECK_ARGS can add --key for the pending list.
ROUTE_CHECK_ARGS ?=
route_check = python3 $(CHECKS_SCRIPTS)/route_check.py $(1) --work $(call pnr_dir,$(1)) \
	--limits $(CHECKS_ROOT)/signoff/$(1).limits.toml --pending $(CHECKS_ROOT)/tb/pending \
	--lef $(PNR_LEFS) $(if $(call is_top,$(1)),$(call pnr_views,$(1))/ice_tile.lef)

route-check-tile:
	$(call route_check,ice_tile) $(ROUTE_CHECK_ARGS)

route-check-top:
	$(call route_check,ice_top) $(ROUTE_CHECK_ARGS)

route-check-tile-macs2:
	$(call route_check,ice_tile_macs2) $(ROUTE_CHECK_ARGS)

route-check-top-macs2:
	$(call route_check,ice_top_macs2) $(ROUTE_CHECK_ARGS)

# Expect a command to end with a given status: $(call checks_expect,STATUS,COMMAND,LOG)
checks_expect = $(2) > $(3).log 2>&1; status=$$?; cat $(3).log; \
	test $$status -eq $(1) || { echo "$(notdir $(3)): exit $$status, expected $(1)"; exit 1; }

# Bad copies of the routed tile, a hand-written top with illegal macros, and a router
# report with one marker. Each must end with a FAIL line and 1; an empty report with no
# log must end with 2, and a pending row must not excuse an unrouted net.
CHECKS_ROUTE := $(CHECKS_BUILD)/route
ROUTE_CASES := python3 $(CHECKS_CASES)/route_cases.py
ROUTE_TILE_DEF := $(call pnr_results,ice_tile)/6_final.def
ROUTE_TILE_SLACK := $(call pnr_dir,ice_tile)/reports/asap7/ice_tile/base/6_final_slack.rpt

route-check-cases:
	@echo "routed-layout check on bad layouts and reports, each expected to fail"
	@mkdir -p $(CHECKS_ROUTE)
	$(ROUTE_CASES) unroute $(ROUTE_TILE_DEF) $(CHECKS_ROUTE)/unrouted.def
	$(call pnr_expect_fail,$(call route_check,ice_tile) --def $(CHECKS_ROUTE)/unrouted.def,$(CHECKS_ROUTE)/unrouted)
	$(ROUTE_CASES) off-die $(ROUTE_TILE_DEF) $(CHECKS_ROUTE)/off_die.def
	$(call pnr_expect_fail,$(call route_check,ice_tile) --def $(CHECKS_ROUTE)/off_die.def,$(CHECKS_ROUTE)/off_die)
	$(ROUTE_CASES) unpower $(ROUTE_TILE_DEF) $(CHECKS_ROUTE)/unpowered.def --lef $(PNR_LEFS)
	$(call pnr_expect_fail,$(call route_check,ice_tile) --def $(CHECKS_ROUTE)/unpowered.def,$(CHECKS_ROUTE)/unpowered)
	$(call pnr_expect_fail,$(call route_check,ice_top) --def $(CHECKS_CASES)/route_macros_bad.def --only macros,$(CHECKS_ROUTE)/macros)
	$(ROUTE_CASES) violation $(CHECKS_ROUTE)/violation.rpt
	$(call pnr_expect_fail,$(call route_check,ice_tile) --only drc --drc $(CHECKS_ROUTE)/violation.rpt,$(CHECKS_ROUTE)/violation)
	$(ROUTE_CASES) hold $(ROUTE_TILE_SLACK) $(CHECKS_ROUTE)/hold_slack.rpt
	$(call pnr_expect_fail,$(call route_check,ice_tile) --only slack --slack $(CHECKS_ROUTE)/hold_slack.rpt,$(CHECKS_ROUTE)/hold)
	: > $(CHECKS_ROUTE)/empty.rpt
	$(call checks_expect,2,$(call route_check,ice_tile) --only drc --drc $(CHECKS_ROUTE)/empty.rpt \
	  --route-log $(CHECKS_ROUTE)/no_route.log,$(CHECKS_ROUTE)/empty_report)
	echo "route_check_tile  demonstration row for the bad cases" > $(CHECKS_ROUTE)/pending
	$(call checks_expect,3,$(call route_check,ice_tile) --def $(CHECKS_ROUTE)/unrouted.def --key route_check_tile \
	  --pending $(CHECKS_ROUTE)/pending,$(CHECKS_ROUTE)/listed)
	@echo "the routed-layout check refused every bad case"

# IR drop of both levels against the shared limit, from their whole sign-off runs
IR_TILE_RUN ?= $(PNR_BUILD)/signoff/ice_tile
IR_TOP_RUN ?= $(PNR_BUILD)/signoff/ice_top
IR_TILE_RUN_MACS2 ?= $(PNR_BUILD)/signoff/ice_tile_macs2
IR_TOP_RUN_MACS2 ?= $(PNR_BUILD)/signoff/ice_top_macs2
ir_share = python3 $(CHECKS_SCRIPTS)/ir_share.py --tile $(1) --top $(2) --tile-lef $(call pnr_views,$(or $(3),ice_tile))/ice_tile.lef \
	--tile-limits $(CHECKS_ROOT)/signoff/$(or $(3),ice_tile).limits.toml --top-limits $(CHECKS_ROOT)/signoff/$(or $(4),ice_top).limits.toml

ir-share:
	$(call ir_share,$(IR_TILE_RUN),$(IR_TOP_RUN))

ir-share-macs2:
	$(call ir_share,$(IR_TILE_RUN_MACS2),$(IR_TOP_RUN_MACS2),ice_tile_macs2,ice_top_macs2)

# The tile's run with its voltages moved 3% of the supply toward the other rail must fail,
# as must a top run that counts 1 mW for each SRAM
CHECKS_IR := $(CHECKS_BUILD)/ir
IR_CASES := python3 $(CHECKS_CASES)/route_ir_cases.py

ir-share-bad:
	@echo "IR-drop share check on bad runs, each expected to fail"
	@mkdir -p $(CHECKS_IR)
	$(IR_CASES) top $(IR_TILE_RUN) $(CHECKS_IR)/top --lef $(PNR_VIEWS)/ice_tile.lef
	$(call checks_expect,0,$(call ir_share,$(IR_TILE_RUN),$(CHECKS_IR)/top),$(CHECKS_IR)/good)
	$(IR_CASES) lowered $(IR_TILE_RUN) $(CHECKS_IR)/tile_lowered --percent 3
	$(call pnr_expect_fail,$(call ir_share,$(CHECKS_IR)/tile_lowered,$(CHECKS_IR)/top),$(CHECKS_IR)/lowered)
	$(IR_CASES) top $(IR_TILE_RUN) $(CHECKS_IR)/top_sram --lef $(PNR_VIEWS)/ice_tile.lef --sram-mw 1
	$(call pnr_expect_fail,$(call ir_share,$(IR_TILE_RUN),$(CHECKS_IR)/top_sram),$(CHECKS_IR)/sram)
	@echo "the IR-drop share check refused every bad run"

.PHONY: route-check-tile route-check-top route-check-tile-macs2 route-check-top-macs2 route-check-cases ir-share \
	ir-share-macs2 ir-share-bad
