# Slack and limit violations per corner, in the table of the ECO report

# Failing endpoints of one corner (max: setup and recovery, min: hold and removal)
proc failing_endpoints {corner min_max} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    }
    return [dict size $endpoints]
}

# Pins over the slew, capacitance and fanout limits at one corner
proc limit_violations {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner -format end
    set text [sta::redirect_string_end]
    set counts {slew 0 capacitance 0 fanout 0}
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
        if {$check ne "" && [string match *VIOLATED* $line]} {
            dict incr counts $check
        }
    }
    return $counts
}

proc figures_header {} {
    return [format "%-14s %-7s %-5s %9s %9s %6s %9s %9s %6s %6s %6s %6s" \
        step mode corner setup tns fail hold tns fail slew cap fanout]
}

# One line a corner, times in ns
proc figures {step mode} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        set limits [limit_violations $corner]
        lappend lines [format "%-14s %-7s %-5s %9.3f %9.3f %6d %9.3f %9.3f %6d %6d %6d %6d" \
            $step $mode $corner $setup $setup_tns [failing_endpoints $corner max] \
            $hold $hold_tns [failing_endpoints $corner min] \
            [dict get $limits slew] [dict get $limits capacitance] [dict get $limits fanout]]
    }
    return [join $lines \n]
}

# Figures into the log and the report, which gets its header when it is new
proc report_figures {step mode file} {
    set text [figures $step $mode]
    puts "[figures_header]\n$text"
    set new [expr {![file exists $file]}]
    set out [open $file a]
    if {$new} { puts $out [figures_header] }
    puts $out $text
    close $out
}
