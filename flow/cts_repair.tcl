# Timing repair on the built tree

# Constraints with the tree
# The port budgets count from the registers' mean clock arrival, which exists only
# now, so the functional constraints are read again with propagated clocks.
# Every flop and SRAM clock pin must be on a tree
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {CLK A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend unclocked [$inst getName]/$pin }
    }
}
if {[llength $unclocked] > 0} {
    error "clock tree: [llength $unclocked] clock pins left unconnected: [lrange $unclocked 0 9]"
}

set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

source flow/stage_report.tcl
report_stage 4_cts_tree

# core_clk and cfg_clk balance
# The tree builder sizes each clock alone, and cfg_clk's 700 sinks came out about
# 1.2 ns earlier than core_clk's 5,200. The earlier clock gets buffers right after
# its clock mux until the mean arrivals are within 0.1 ns.
proc mean_latency {clock} {
    sta::worst_slack_cmd max
    set latencies [sink_latencies [get_clocks $clock]]
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc mux_output {port} {
    set block [ord::get_db_block]
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} { return [list $mux [$iterm getNet]] }
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_mean [mean_latency core_clk]
set cfg_mean [mean_latency cfg_clk]
set early [expr {$core_mean > $cfg_mean ? "cfg_clk" : "core_clk"}]
set pads 0
while {abs($core_mean - $cfg_mean) > 0.1 && $pads < 16} {
    lassign [mux_output $early] mux net
    lassign [$mux getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [$iterm getName] }
    }
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_16 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance_${early}_$pads -net_name clock_balance_${early}_${pads}_net
    incr pads
    estimate_parasitics -placement
    set core_mean [mean_latency core_clk]
    set cfg_mean [mean_latency cfg_clk]
}
puts [format "Clock balance: core_clk %.3f ns, cfg_clk %.3f ns mean arrival, %d buffers on %s" \
    $core_mean $cfg_mean $pads $early]

# Setup and hold repair
# Setup reads about 0.6 ns worse at global route than here and the repair there
# is slow, so the tree stage repairs to 0.3 ns of margin.
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper

# Rebuffer chains
# The setup repair strung up to 22 rebuffer cells (buf_1) one after another on
# the crossbar's accumulate path and then left it failing. Every rebuffer cell
# that drives or is driven by another one is removed, and the repair runs again
# on the cleaned netlist.
proc rebuffer_cell {inst} {
    return [expr {$inst ne "" && [string match rebuffer* [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

set chained {}
foreach inst [$block getInsts] {
    if {![rebuffer_cell $inst]} continue
    set input_driver [net_driver [[$inst findITerm A] getNet]]
    set output_net [[$inst findITerm X] getNet]
    set drives_rebuffer 0
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal] && [rebuffer_cell [$iterm getInst]]} { set drives_rebuffer 1 }
    }
    if {$drives_rebuffer || [rebuffer_cell $input_driver]} { lappend chained [$inst getName] }
}
puts "Rebuffer chains: [llength $chained] cells removed"
# An empty list would make remove_buffers strip every buffer in the design.
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
