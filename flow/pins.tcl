# Pin placement by interface

# Data enters west at the height of its band and leaves east, and everything
# else comes from the north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Band heights from the SRAM rows
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_route_fifo_(\d)/} [$inst getName] -> route]} {
        set box [$inst getBBox]
        set south($route) [expr {[$box yMin] / double($dbu)}]
        set north($route) [expr {[$box yMax] / double($dbu)}]
        set east($route) [expr {[$box xMax] / double($dbu)}]
        lappend sram_west [expr {[$box xMin] / double($dbu)}]
    }
}
set band_a [format "%.2f-%.2f" $north(2) $south(0)]
set band_b [format "%.2f-%.2f" $north(4) $south(6)]
set rows_west [tcl::mathfunc::min {*}$sram_west]
set rows_east $east(1)

# Fronthaul links
set_io_pin_constraint -region left:$band_a -pin_names [get_ports {fha_data[*] fha_sid[*] fha_valid fha_strobe}]
set_io_pin_constraint -region left:$band_b -pin_names [get_ports {fhb_data[*] fhb_sid[*] fhb_valid fhb_strobe}]

# Composite TDM output
set middle [expr {$die_height / 2}]
set_io_pin_constraint -region right:[format "%.2f-%.2f" [expr {$middle - 60}] [expr {$middle + 60}]] \
    -pin_names [get_ports {tdm_data[*] tdm_sid[*] tdm_valid tdm_frame}]

# AXI4-Lite over the north strip
set_io_pin_constraint -region top:[format "%.2f-%.2f" $rows_west $rows_east] -pin_names [get_ports axi_*]

# Clocks, reset and test
set_io_pin_constraint -region top:[format "%.2f-%.2f" [expr {$rows_east + 14}] [expr {$rows_east + 214}]] \
    -pin_names [get_ports {core_clk cfg_clk scan_clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region top:[format "0-%.2f" [expr {$core_x + 40}]] -pin_names [get_ports {fha_clk fhb_clk}]
set_io_pin_constraint -region top:[format "%.2f-%.2f" [expr {$die_width - 40}] $die_width] -pin_names [get_ports air_clk]
