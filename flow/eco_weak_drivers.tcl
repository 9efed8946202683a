# Gates on long wires

# A gate that has no stronger size can be left driving a long wire, which
# sizing cannot mend and which the setup repair does not buffer. On one routed
# layout an o21ai_1 of the rate loop drove 460 um to the buffer of
# frac_next[19] (112 fF, 1.38 ns at the slow corner). Every gate output on a
# path under the setup margin whose slew is over 0.5 ns gets a buf_8 beside
# it, and the buffer drives the whole net. At 0.6 ns the step left a nand4_1
# on 26 fF (0.52 ns of slew) and an a21oi_2 on eight loads and 76 fF (0.55 ns)
# on the rate loop's worst path, which ended at +0.271 ns.
proc buffer_weak_drivers {margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slew_limit 0.5
    set drivers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            set slack [get_property $pin slack_max]
            if {$slew eq "" || $slack eq "" || $slew <= $slew_limit || $slack >= $margin} continue
            lappend drivers [list $pin $iterm]
        }
    }
    set count 0
    foreach driver $drivers {
        lassign $driver pin iterm
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $loads] == 0} continue
        set xy [$iterm getAvgXY]
        set location [list [expr {[lindex $xy 1] / double($dbu)}] [expr {[lindex $xy 2] / double($dbu)}]]
        puts [format "Gate on a long wire: %s, slew %.3f ns, slack %.3f ns, %d loads" [get_full_name $pin] \
            [get_property $pin slew_max] [get_property $pin slack_max] [llength $loads]]
        insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name eco_weak_driver_$count -net_name eco_weak_driver_${count}_net
        incr count
    }
    puts "Gates on long wires under the setup margin: $count buffered"
}
