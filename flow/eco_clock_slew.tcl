# Clock pin slew

# The tree builder can put a branch buffer on the far side of an SRAM row from
# its loads, and the routed wire then goes round the row (a fhb_clk branch at
# y = 355 um drove leaves at y = 880 um). The sign-off limit is 150 ps at the
# typical corner, and these wires read about 10% more at the slow one. Every
# clock net with a sink over 0.13 ns at the slow corner gets a buf_16 at the
# centre of those sinks, and the buffer drives them.
set clock_slew_limit 0.13
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] \
        [get_pins -hierarchical */B_CLK]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} continue
    dict lappend slow_sinks [get_nets -of_objects $pin] $pin
}
set buffers 0
dict for {net pins} $slow_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_16 -location $location \
        -buffer_name eco_clock_slew_$buffers -net_name eco_clock_slew_${buffers}_net
    incr buffers
}
puts [format "Clock pin slew: %d sinks over %.2f ns at the slow corner on %d nets, %d buffers" \
    [llength [concat {*}[dict values $slow_sinks]]] $clock_slew_limit [dict size $slow_sinks] $buffers]
