# SRAM rows

# Four rows of two SRAMs, from north to south:
#   A-north  routes 0 and 1, R0, pins face south into band A
#   A-mid    routes 2 and 3, MX, pins face north into band A
#   B-mid    routes 6 and 7, R0, pins face south into band B
#   B-south  routes 4 and 5, MX, pins face north into band B
# A-mid and B-mid stand back to back. The 40 um channel at the west edge carries
# the link clocks, and the two bands share the core height that the rows and the
# north strip leave.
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

set rows [list \
    0 $x_west $y_a_north R0  1 $x_east $y_a_north R0 \
    2 $x_west $y_a_mid   MX  3 $x_east $y_a_mid   MX \
    6 $x_west $y_b_mid   R0  7 $x_east $y_b_mid   R0 \
    4 $x_west $y_b_south MX  5 $x_east $y_b_south MX]
foreach {route x y orient} $rows {
    set inst [dict get $srams $route]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y + $y}]] -orientation $orient
}

puts [format "SRAM rows: bands %.1f um, north strip %.1f um, rows end at x = %.2f um" \
    $band [expr {$core_height - $y_a_north - $sram_height}] [expr {$x_east + $sram_width}]]

# Rate loop region
# One time-shared datapath computes the read addresses of both bands' SRAMs.
# Placed freely, it filled band A, and the address logic of routes 4 to 7
# reached band B round the rows' east end, since Metal2 to Metal4 are blocked
# over the SRAMs, Metal5 carries their supply stripes and no buffer can stand
# there. That cost 2.7 ns of setup after routing. The loop is therefore held at
# the corner where band A meets the east region, down to the level of the
# A-mid and B-mid joint, so that only its registered outputs go round the rows'
# end. The region is inclusive for the detailed placer, so tree and repair
# buffers may stand in it, but the global placer keeps other cells out. A
# region in the east region's middle alone pushed the crossbar into band A, away
# from the Farrow in band B (-0.35 ns after global placement).
set rows_east [expr {$x_east + $sram_width}]
set band_a_y [expr {$core_y + $y_a_mid + $sram_height}]
set joint_y [expr {$core_y + $y_a_mid}]

# Box edges on the site and row grid, and the two boxes split along a row edge,
# because the detailed placer requires each cell inside one box.
proc on_sites {x} {
    upvar core_x core_x site_width site_width
    return [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
}
proc on_rows {y} {
    upvar core_y core_y row_height row_height
    return [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
}
set loop_west [on_sites [expr {$rows_east - 400}]]
set loop_east [on_sites [expr {$rows_east + $spacing + 300}]]
set column_west [on_sites [expr {$rows_east + $spacing}]]
set loop_top [on_rows [expr {$band_a_y + $band}]]
set loop_split [on_rows $band_a_y]
set loop_bottom [on_rows [expr {$joint_y - 200}]]
set loop_boxes [list \
    [list $loop_west $loop_split $loop_east $loop_top] \
    [list $column_west $loop_bottom $loop_east $loop_split]]
set region [odb::dbRegion_create $block rate_loop]
$region setRegionType INCLUSIVE
set region_area 0.0
foreach box $loop_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set group [odb::dbGroup_create $region rate_loop]
set members 0
set area 0.0
foreach inst [$block getInsts] {
    if {[string match u_rate_loop/* [$inst getName]]} {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr members
    }
}
if {$members == 0} { error "rate loop region: no cells under u_rate_loop" }
puts [format "Rate loop region: %d cells, %.0f um2 in %.0f um2 (%.0f%%), boxes %s" $members \
    $area $region_area [expr {100 * $area / $region_area}] $loop_boxes]
