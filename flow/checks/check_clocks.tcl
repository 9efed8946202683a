# Clock skew, insertion delay and reset release spread per domain, slow corner
#
# openroad -exit flow/checks/check_clocks.tcl with the environment:
#   CHECK_ODB   database after the tree (or the final one)
#   CHECK_SDC   the mode's constraints
#   CHECK_MODE  func, shift or capture, for the report
#   CHECK_SPEF  optional extracted parasitics; without it they are estimated
#                from placement or global route

set skew_limit 0.6
set insertion_limit 2.7
set spread_limit 1.0

foreach name {CHECK_ODB CHECK_SDC CHECK_MODE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
    if {![file exists $lib]} { error "$lib does not exist" }
    read_liberty $lib
}
if {![file exists $::env(CHECK_ODB)]} { error "$::env(CHECK_ODB) does not exist" }
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source flow/layer_rc.tcl
    if {[file exists [file rootname $::env(CHECK_ODB)].guide]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Builds the timing graph
report_worst_slack -max > /dev/null

set failures 0
set lines {}
proc result {name ok text} {
    global failures lines
    if {!$ok} { incr failures }
    lappend lines [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

# Clock sinks: flop and SRAM clock pins (clock gates are part of the tree)
set sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] \
        [get_pins -hierarchical */B_CLK]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $master]} { continue }
    lappend sinks $pin
}
if {[llength $sinks] == 0} { error "no clock sinks found" }

# Domain of each sink
source flow/checks/clock_domain.tcl

set groups {}
set domain_arrivals {}
foreach pin $sinks {
    set domain [sink_domain $pin]
    if {$domain eq ""} { set domain unknown }
    dict lappend groups $domain $pin
}
if {[dict exists $groups unknown]} {
    result "domain/unknown" 0 "[llength [dict get $groups unknown]] sinks hang from no clock mux"
    dict unset groups unknown
}

dict for {domain pins} $groups {
    set clock_name $domain
    set arrivals {}
    set unclocked 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        result "clock/$clock_name" 0 "no sink has an arrival"
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set skew [expr {$latest - $earliest}]
    result "skew/$clock_name" [expr {$skew <= $skew_limit && $unclocked == 0}] \
        [format "%.3f ns over %d sinks (%.3f to %.3f), limit %.1f%s" $skew [llength $arrivals] \
            $earliest $latest $skew_limit [expr {$unclocked ? ", $unclocked sinks without arrival" : ""}]]
    result "insertion/$clock_name" [expr {$latest <= $insertion_limit}] \
        [format "%.3f ns, limit %.1f" $latest $insertion_limit]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    lappend domain_arrivals [list $clock_name $earliest $mean $latest]
}

# Arrivals from scan_clk by domain
# In the test modes one pulse reaches every domain, so the paths between domains
# see the difference between the trees. It is printed for the record; the skew
# and insertion limits stay per domain.
set info {}
if {$::env(CHECK_MODE) ne "func" && [llength $domain_arrivals] > 1} {
    lappend info [format "%-4s %-8s %9s %9s %9s" "" domain earliest mean latest]
    foreach row $domain_arrivals {
        lappend info [format "%-4s %-8s %9.3f %9.3f %9.3f" INFO {*}$row]
    }
    set earliest_all [tcl::mathfunc::min {*}[lmap row $domain_arrivals {lindex $row 1}]]
    set latest_all [tcl::mathfunc::max {*}[lmap row $domain_arrivals {lindex $row 3}]]
    lappend info [format "INFO between domains: %.3f to %.3f ns, %.3f ns apart" \
        $earliest_all $latest_all [expr {$latest_all - $earliest_all}]]
}

# Reset release at every asynchronously reset flop, by the flop's clock.
# Synchronizer chains take the raw reset and are left out, since their
# release is retimed by the chain itself. So are the core reset replicas, which
# retime the synchronizer's output once more and release the flops of their
# region a cycle later.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [get_pins -hierarchical */RESET_B] {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {^u_reset_ctrl/u_reset_sync_|^u_reset_ctrl/core_replica_} $cell_name]} { continue }
        set clock_pin [get_pins -quiet $cell_name/CLK]
        if {$clock_pin eq ""} { continue }
        if {[lsearch -exact [lmap c [get_property $clock_pin clocks] {get_name $c}] $clock_name] < 0} { continue }
        # Flops without a reset have RESET_B tied high, which has no arrival
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} { continue }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        result "reset_spread/$clock_name" 1 "no clocked reset arrivals (not applicable)"
        continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    result "reset_spread/$clock_name" [expr {$spread <= $spread_limit}] \
        [format "%.3f ns over %d flops, limit %.1f" $spread [llength $arrivals] $spread_limit]
}

puts "check_clocks: mode $::env(CHECK_MODE), [file tail $::env(CHECK_ODB)]"
foreach line $lines { puts $line }
foreach line $info { puts $line }
if {$failures > 0} {
    puts "check_clocks: $failures failed"
    exit 1
}
puts "check_clocks: all passed"
