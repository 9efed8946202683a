# Hold repair in shift mode, after the tree and its functional repair

# In shift mode scan_clk drives every tree, so the paths between domains, which
# are asynchronous in functional mode, are timed against one clock. The link and
# air trees are about 1 ns shorter than core_clk's, so their flops' D paths into
# core_clk flops miss hold there. The functional constraints cannot be swapped
# for the shift ones within one session (the reference pins of the old port
# delays crash the timer), so this step loads the tree database with the shift
# constraints alone and writes it back.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force constraints/shift.sdc $::env(RESULTS_DIR)/4_shift.sdc
load_design 4_cts.odb 4_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts [format "Shift hold before repair: %.3f ns, setup %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Shift hold after repair: %.3f ns, setup %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
