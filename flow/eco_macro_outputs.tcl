# SRAM outputs near their load limit

# repair_design leaves a macro's output pin alone, and a read data pin with a
# long wire to its register can exceed the SRAM's 64 fF limit once extracted.
# Each pin within 10% of its limit gets a buf_4 beside it that takes the whole
# load. The 10% covers the change of the extraction after the reroute: in one
# ECO a pin at 63.9 fF was left and read 64.95 fF at sign-off. The design-wide
# limit below only selects the pins and is lifted again at once.
set_max_capacitance 0.0576 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -scenes slow -format end
set violators [sta::redirect_string_end]
set_max_capacitance 10.0 [current_design]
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

    # The new buffer is a gate that the SRAM drives, so it gets an antenna diode too
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
        eco_macro_output_${macro_buffers}_diode]
    [$diode findITerm A] connect [[sta::sta_to_db_pin $pin] getNet]
    $diode setLocation [lindex $xy 1] [lindex $xy 2]
    $diode setPlacementStatus PLACED
    incr macro_buffers
}
puts "SRAM outputs within 10% of their capacitance limit: $macro_buffers buffered"
