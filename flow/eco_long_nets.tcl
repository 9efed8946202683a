# Long nets over their slew limit

# repair_design left three pins of one routed layout over their slew limit: a
# nor3_2 in the register file drove a clock gate's enable 690 um away, at
# 3.4 ns against 2.5 ns at the slow corner, and an SRAM address pin read
# 0.61 ns against 0.60 ns. Each input pin that is still over its limit gets a
# buf_4 halfway between it and its net's driver.
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow -format end
set violators [sta::redirect_string_end]
set long_net_buffers 0
foreach line [split $violators \n] {
    set name [lindex $line 0]
    if {$name eq "" || [string match *VIOLATED* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set load_xy [[sta::sta_to_db_pin $pin] getAvgXY]
    set driver_xy [[sta::sta_to_db_pin $driver] getAvgXY]
    set x [expr {([lindex $load_xy 1] + [lindex $driver_xy 1]) / 2.0 / $dbu}]
    set y [expr {([lindex $load_xy 2] + [lindex $driver_xy 2]) / 2.0 / $dbu}]

    # An SRAM pin's antenna diode, the nearest one within 50 um, moves with it
    set loads [list $pin]
    set nearest ""
    foreach diode [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property [get_cells -of_objects $diode] ref_name] ne "sg13g2_antennanp"} continue
        set diode_xy [[sta::sta_to_db_pin $diode] getAvgXY]
        set distance [expr {abs([lindex $diode_xy 1] - [lindex $load_xy 1]) + abs([lindex $diode_xy 2] - [lindex $load_xy 2])}]
        if {$distance < 50 * $dbu && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $diode]
        }
    }
    if {$nearest ne ""} { lappend loads [lindex $nearest 1] }
    insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name eco_long_net_$long_net_buffers -net_name eco_long_net_${long_net_buffers}_net
    incr long_net_buffers
}
puts "Pins over their slew limit after the design repair: $long_net_buffers buffered"

# Drivers over their capacitance limit
# The second round has no design repair, and on one layout the first round's
# reroute left a register file flop driving 305 fF against 300 fF
# (u_regs/g_route[3].delay[2], down across the north SRAM row). Each gate
# output still over its limit gets a buf_4 halfway to the centre of its loads,
# which takes them all. SRAM outputs have a step of their own.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -scenes slow -format end
set violators [sta::redirect_string_end]
set heavy_net_buffers 0
foreach line [split $violators \n] {
    set name [lindex $line 0]
    if {$name eq "" || [string match *VIOLATED* $name] || [string match */u_macro/* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set load_xy [[sta::sta_to_db_pin $load] getAvgXY]
        set sum_x [expr {$sum_x + [lindex $load_xy 1]}]
        set sum_y [expr {$sum_y + [lindex $load_xy 2]}]
    }
    set driver_xy [[sta::sta_to_db_pin $pin] getAvgXY]
    set x [expr {($sum_x / [llength $loads] + [lindex $driver_xy 1]) / 2.0 / $dbu}]
    set y [expr {($sum_y / [llength $loads] + [lindex $driver_xy 2]) / 2.0 / $dbu}]
    insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name eco_heavy_net_$heavy_net_buffers -net_name eco_heavy_net_${heavy_net_buffers}_net
    incr heavy_net_buffers
}
puts "Gate outputs over their capacitance limit after the repairs: $heavy_net_buffers buffered"
