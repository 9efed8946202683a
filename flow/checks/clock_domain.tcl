# Clock domain of a clock pin

# The clock mux that the pin's tree hangs from, found by walking back through
# buffers, inverters and clock gates. In test mode every mux passes scan_clk,
# so this splits scan_clk's tree by domain.
proc sink_domain {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    for {set step 0} {$step < 200} {incr step} {
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {u_clock_mux_(\w+)/} [$inst getName] -> domain]} { return $domain }
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [lsearch {A CLK} [[$input getMTerm] getName]] >= 0} {
                set next $input
            }
        }
        set iterm $next
    }
    return ""
}

