# Die and core outline

# The outline was fixed at RTL freeze (doc/plan.rst, Floorplan), where the
# frozen netlist's cells after scan replacement (824,064 um2) and the SRAMs
# (770,133 um2) filled 53% of the core at 1.8:1. It is given here as figures, so
# that a later netlist change moves no edge, and the utilization that results
# is only reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_width 2330.88
set core_height 1292.76
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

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

puts [format "Floorplan: %d cells %.0f um2, %d SRAMs %.0f um2" $cells $cell_area $srams $sram_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
