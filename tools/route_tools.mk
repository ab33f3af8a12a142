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

# The derivative's top has its own copy of the settings, which also lets its repairs spend
# more area for slack (route_setup_macs2.tcl)
ROUTE_TOOL_SETUP_TOP2 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/route_setup_macs2.tcl
