# OpenROAD-flow-scripts settings from detailed placement to the final layout

include flow/config.mk

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf buffer takes
# at most 8 sinks, and the root gets repeaters every CTS_BUF_DISTANCE. With
# 100 um core_clk's insertion was 2.82 ns and with 200 um 2.55 ns, but 400 um
# gave 2.75 ns, because the tree's estimate of 2.5 ohm/um makes such a span slow.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200

# Reset release trees, built ahead of the clock tree
export PRE_CTS_TCL = flow/reset_trees.tcl

# Timing repair after the tree
# The constraints are read again once the tree exists, because the port budgets
# count from the registers' mean clock arrival. SDC_FILE is unset at that point.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = constraints/func.sdc
export POST_CTS_TCL = flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Fill
# Decap cells are left out because they break Metal1 rules once routed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
