# Clock muxes on long wires

# Each clock mux stands under the clock pins on the north edge, and the
# fhb_clk mux (a mux2_2) drives the root of its tree 1.4 mm away in band B.
# On one routed layout it took 0.81 ns and the buffer after it 0.58 ns, and
# fhb_clk's latest sink came to 2.83 ns in shift mode against the 2.7 ns
# insertion limit. A mux whose output slew is over 0.3 ns at the slow corner
# gets a buf_16 beside it that drives the whole net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux_buffers 0
foreach inst [$block getInsts] {
    if {![string match */u_clock_mux_*/u_cell [$inst getName]]} continue
    set mux [get_cells [$inst getName]]
    set output [get_pins -of_objects $mux -filter "direction==output"]
    set slew [get_property $output slew_max]
    if {$slew eq "" || $slew <= 0.3} continue
    set net [get_nets -of_objects $output]
    set box [[sta::sta_to_db_inst $mux] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts [format "Clock mux on a long wire: %s, slew %.3f ns" [get_full_name $mux] $slew]
    insert_buffer -net $net -load_pins [get_pins -of_objects $net -filter "direction==input"] \
        -buffer_cell sg13g2_buf_16 -location $location \
        -buffer_name eco_clock_mux_$mux_buffers -net_name eco_clock_mux_${mux_buffers}_net
    incr mux_buffers
}
puts "Clock muxes on long wires: $mux_buffers buffered"
