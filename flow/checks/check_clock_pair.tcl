# Pin tolerance between core_clk and cfg_clk, one corner a session

set corner $::env(CHECK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libs $corner]} { error "CHECK_CORNER must be slow or fast" }
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source flow/layer_rc.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# func.sdc adds the tolerance to the uncertainty of both directions, so each
# slack without it is the reported one plus the tolerance.
set tolerance 0.3
proc worst {from to type} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { error "no $type path from $from to $to" }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set endpoint [get_full_name [get_property $path endpoint]]
    return [list $slack $endpoint]
}
set status 0
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach type {max min} {
        lassign [worst $from $to $type] slack endpoint
        set check [expr {$type eq "max" ? "setup" : "hold"}]
        set bare($from,$type) [expr {$slack + $tolerance}]
        puts [format "%-4s %-8s -> %-8s %-5s slack %+.3f ns with the tolerance, %+.3f without, at %s" \
            $corner $from $to $check $slack $bare($from,$type) $endpoint]
        if {$slack < 0} { set status 1 }
    }
}

# core_clk later than cfg_clk costs cfg to core hold and core to cfg setup,
# and earlier the other two.
set later [expr {min($bare(cfg_clk,min), $bare(core_clk,max))}]
set earlier [expr {min($bare(cfg_clk,max), $bare(core_clk,min))}]
puts [format "%-4s core_clk may be up to %.3f ns later and %.3f ns earlier than cfg_clk at the pins (tolerance %.1f)" \
    $corner $later $earlier $tolerance]
if {$later < $tolerance || $earlier < $tolerance} { set status 1 }
puts [expr {$status ? "FAIL" : "PASS"}]
exit $status
