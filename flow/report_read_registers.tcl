# Distance of each read register from its SRAM's B_DOUT pin
#
#   READ_REGISTERS_ODB=build/flow-route/results/ihp-sg13g2/vyborg_crx/eco/6_final.odb \
#       openroad -exit flow/report_read_registers.tcl

read_db $::env(READ_REGISTERS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set all 0
set all_far 0
for {set route 0} {$route < 8} {incr route} {
    set macro [$block findInst u_route_fifo_$route/u_sram/u_macro]
    if {$macro eq "NULL"} { error "SRAM of route $route not found" }

    set count 0
    set far 0
    set farthest 0.0
    foreach iterm [$macro getITerms] {
        if {![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]

        set register [$block findInst "u_route_fifo_$route/rd_data\\\[$bit\\\]\$_DFF_P_"]
        if {$register eq "NULL"} { error "read register of bit $bit of route $route not found" }
        lassign [$register getLocation] x y
        set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]

        incr count
        if {$distance > 100.0} { incr far }
        if {$distance > $farthest} { set farthest $distance }
    }
    if {$count != 32} { error "route $route has $count B_DOUT pins, expected 32" }
    puts [format "route %d: %2d of 32 read registers over 100 um from their pin, farthest %4.0f um" \
        $route $far $farthest]
    incr all $count
    incr all_far $far
}
puts "all routes: $all_far of $all over 100 um"
