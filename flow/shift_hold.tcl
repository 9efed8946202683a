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
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Shift clock balance
# In shift mode the link and air trees were about 0.9 ns shorter than core_clk's,
# which set the scan ports' skew at 1.37 ns. Delay cells on scan_clk's way into
# each of their clock muxes bring every tree's mean arrival within 0.1 ns of
# core_clk's. Functional mode does not pass through these cells.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_(buf|inv|slgcp|lgcp|dlygate|mux2)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
            lappend sinks [$iterm getName]
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach name $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
        set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    }
    return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set mux_sinks {}
foreach domain {core fha fhb air} {
    set mux [$block findInst u_reset_ctrl/u_clock_mux_$domain/u_cell]
    dict set mux_sinks $domain [tree_sinks [[$mux findITerm X] getNet]]
}
set core_mean [mean_arrival [dict get $mux_sinks core]]
foreach domain {fha fhb air} {
    set mux [$block findInst u_reset_ctrl/u_clock_mux_$domain/u_cell]
    set mean [mean_arrival [dict get $mux_sinks $domain]]
    set cells 0
    while {$core_mean - $mean > 0.1 && $cells < 8} {
        set input [$mux findITerm A1]
        insert_buffer -net [[$input getNet] getName] -load_pins [$input getName] \
            -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name shift_balance_${domain}_$cells \
            -net_name shift_balance_${domain}_${cells}_net
        incr cells
        estimate_parasitics -placement
        set mean [mean_arrival [dict get $mux_sinks $domain]]
    }
    puts [format "Shift clock balance: %s %.3f ns against core_clk %.3f ns, %d delay cells" \
        $domain $mean $core_mean $cells]
}

puts [format "Shift hold before repair: %.3f ns, setup %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Shift hold after repair: %.3f ns, setup %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
