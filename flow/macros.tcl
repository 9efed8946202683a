# SRAM rows

# Four rows of two SRAMs, from north to south:
#   A-north  routes 0 and 1, R0, pins face south into band A
#   A-mid    routes 2 and 3, MX, pins face north into band A
#   B-mid    routes 6 and 7, R0, pins face south into band B
#   B-south  routes 4 and 5, MX, pins face north into band B
# A-mid and B-mid stand back to back. The 40 um channel at the west edge carries
# the link clocks, and the two bands share the core height that the rows and the
# north strip leave.
#
# The middle rows would otherwise be a wall between the bands, with Metal2 to
# Metal4 blocked over the SRAMs and Metal5 carrying their supply stripes, so a
# net from band A to band B went round the rows' east end. Their two SRAMs stand
# 80 um apart, which leaves a channel through the wall at mid-width for the rate
# loop's nets to routes 4 to 7 and for repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set channel 40.0
set north_strip 100.0
set spacing 20.0
set mid_channel 80.0

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_route_fifo_(\d)/} [$inst getName] -> route]} {
        dict set srams $route $inst
    }
}
if {[dict size $srams] != 8} {
    error "expected the SRAMs of routes 0 to 7, found routes [lsort [dict keys $srams]]"
}
set master [[dict get $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Offsets from the core's south edge, rounded up to whole rows
proc row_above {y} {
    upvar row_height row_height
    return [expr {ceil($y / $row_height - 1e-6) * $row_height}]
}
set band [expr {($core_height - $north_strip - 4 * $sram_height) / 2 - $row_height}]
set y_b_south 0.0
set y_b_mid [row_above [expr {$y_b_south + $sram_height + $band}]]
set y_a_mid [row_above [expr {$y_b_mid + $sram_height}]]
set y_a_north [row_above [expr {$y_a_mid + $sram_height + $band}]]

set x_west [expr {$core_x + $channel}]
set x_east [expr {$core_x + ceil(($channel + $sram_width + $spacing) / $site_width) * $site_width}]
set x_east_mid [expr {$core_x + ceil(($channel + $sram_width + $mid_channel) / $site_width) * $site_width}]

set rows [list \
    0 $x_west $y_a_north R0  1 $x_east $y_a_north R0 \
    2 $x_west $y_a_mid   MX  3 $x_east_mid $y_a_mid   MX \
    6 $x_west $y_b_mid   R0  7 $x_east_mid $y_b_mid   R0 \
    4 $x_west $y_b_south MX  5 $x_east $y_b_south MX]
foreach {route x y orient} $rows {
    set inst [dict get $srams $route]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y + $y}]] -orientation $orient
}

puts [format "SRAM rows: bands %.1f um, north strip %.1f um, rows end at x = %.2f um, middle rows at %.2f um" \
    $band [expr {$core_height - $y_a_north - $sram_height}] [expr {$x_east + $sram_width}] \
    [expr {$x_east_mid + $sram_width}]]
