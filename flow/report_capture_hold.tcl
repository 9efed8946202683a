# Capture-mode hold slack by launching and capturing domain, both corners
#
# Run in the flow's session (make ... run RUN_SCRIPT=flow/report_capture_hold.tcl)
# with CAPTURE_ODB, CAPTURE_SPEF (the prefix of the _slow and _fast extracted
# parasitics) and CAPTURE_REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {CAPTURE_ODB CAPTURE_SPEF CAPTURE_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(CAPTURE_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CAPTURE_SPEF)_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
source flow/checks/clock_domain.tcl

# Domain of a path's start or end: the clock mux above its register's clock
# pin, or the port. An SRAM's read path starts at its data output, which is
# clocked by the pin of the same port.
set domains {}
proc pin_domain {pin} {
    global domains
    if {[get_property $pin is_port]} { return port }
    set name [get_full_name $pin]
    if {[regexp {^(.*)/([AB])_DOUT} $name -> macro port]} {
        set name $macro/${port}_CLK
        set pin [get_pins $name]
    }
    if {![dict exists $domains $name]} {
        set domain [sink_domain $pin]
        dict set domains $name [expr {$domain eq "" ? "unknown" : $domain}]
    }
    return [dict get $domains $name]
}

set lines {}
lappend lines [format "%-6s %-6s %-6s %9s %9s %9s" corner launch capture endpoints failing worst]
set unknown 0
foreach corner {slow fast} {
    set pairs {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1000.0] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set launch [pin_domain $start]
        # An output's budget refers to a register's clock pin, which is not its domain
        if {[get_property $end is_port]} {
            set capture port
        } else {
            set capture [pin_domain [get_property $path_end endpoint_clock_pin]]
        }
        if {$launch eq "unknown" || $capture eq "unknown"} { incr unknown }
        set slack [get_property $path_end slack]
        set key "$launch $capture"
        if {![dict exists $pairs $key]} {
            dict set pairs $key [list 0 0 $slack]
        }
        lassign [dict get $pairs $key] count failing worst
        incr count
        if {$slack < 0.0} { incr failing }
        dict set pairs $key [list $count $failing [expr {min($worst, $slack)}]]
    }
    foreach key [lsort [dict keys $pairs]] {
        lassign [dict get $pairs $key] count failing worst
        lappend lines [format "%-6s %-6s %-6s %9d %9d %9.3f" $corner {*}$key $count $failing $worst]
    }
}
if {$unknown > 0} {
    lappend lines "$unknown paths start or end on a register whose clock mux was not found"
}

set out [open $::env(CAPTURE_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$unknown > 0} { exit 1 }
