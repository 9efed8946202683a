# Die and core outline

# The core is sized from the mapped design, after scan replacement and the removal
# of synthesis buffers, so that standard cells and SRAMs fill 53% of it:
#   core area = (cell area + SRAM area) / 0.53
# The die is 1.8:1, long side east-west, with the core inset by ten sites at the
# sides and one row at the top and bottom:
#   core width + 2 * 4.8 = 1.8 * (core height + 2 * 3.78)
# so core width = 1.8 * core height + 4.008, and the height follows from the area.
# With 817,429 um2 of cells and 770,133 um2 of SRAMs the core is 2,324.16 x 1,288.98 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr srams
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set utilization 0.53
set aspect 1.8
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set extra [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_area)) / (2 * $aspect)}]

# Whole rows and sites
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

puts [format "Floorplan: %d cells %.0f um2, %d SRAMs %.0f um2" $cells $cell_area $srams $sram_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
