# Router options for the clock tree and routing stages

# Build each tree from LVT buffers up to BUFx12f. The tree builder spends skew on
# timing unless -max_skew bounds it, and that skew would land on the port registers,
# whose arrivals sign-off holds within 30 ps of the mean.
ROUTE_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
ROUTE_CTS_SKEW ?= 20
route_cts_args = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-buf_list {$(ROUTE_CTS_BUFFERS)} -max_skew $(ROUTE_CTS_SKEW) $(1)

# Tcl that the top's hooks source ahead of the tree and of global routing
ROUTE_TOOL_SETUP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/route_setup.tcl

# The derivative's top has room to spare (five times its cells' area free), so its repairs
# may spend more area for slack than the router's default price allows. At that price a
# normalizer path ended at -19.6 ps, with the router reporting that further steps gained
# less than they cost.
ROUTE_TOP2_TOOL_SETTINGS := PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1
