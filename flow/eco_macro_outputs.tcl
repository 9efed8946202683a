# SRAM outputs over their load limit

# repair_design leaves a macro's output pin alone, and a read data pin with a
# long wire to its register can exceed the SRAM's 64 fF limit once extracted.
# Each such pin gets a buf_4 beside it that takes the whole load.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -scenes slow -format end
set violators [sta::redirect_string_end]
set macro_buffers 0
foreach line [split $violators \n] {
    set name [lindex $line 0]
    if {![string match */u_macro/* $name]} continue
    set pin [get_pins $name]
    set xy [[sta::sta_to_db_pin $pin] getAvgXY]
    set location [list [expr {[lindex $xy 1] / double($dbu)}] [expr {[lindex $xy 2] / double($dbu)}]]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location $location -buffer_name eco_macro_output_$macro_buffers \
        -net_name eco_macro_output_${macro_buffers}_net
    incr macro_buffers
}
puts "SRAM outputs over their capacitance limit: $macro_buffers buffered"
