# OpenROAD-flow-scripts settings from detailed placement to the final layout

include flow/config.mk

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf buffer takes
# at most 8 sinks, and the root gets repeaters every CTS_BUF_DISTANCE. A buf_16
# drives 400 um of clock wire in about 40 ps, far less than a repeater's own
# delay, and core_clk's trunk to the west end of band B is about 2,500 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400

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
