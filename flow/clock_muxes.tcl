# Clock muxes beside their ports

# The global placer put each clock mux near the middle of its tree, up to 870 um
# from its port (core_clk's in band A), and scan_clk then ran to all five
# muxes over the die, which added 0.8 ns to core_clk's tree in shift mode. Each
# mux is fixed in the top row under its clock port, so the functional clock
# reaches it at once and scan_clk, whose pin stands beside core_clk's, adds
# little more than the mux to core_clk and cfg_clk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_row ""
foreach row [$block getRows] {
    if {$top_row eq "" || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} { set top_row $row }
}
set row_box [$top_row getBBox]
set site_width [[$top_row getSite] getWidth]

set next_free {}
foreach domain {core cfg fha fhb air} {
    set mux [$block findInst u_reset_ctrl/u_clock_mux_$domain/u_cell]
    set port [$block findBTerm ${domain}_clk]
    if {$mux eq "NULL" || $port eq "NULL"} { error "clock mux or port of $domain not found" }
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set width [[$mux getMaster] getWidth]

    # On the site grid under the pin, clear of a mux placed before
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set x [expr {max([$row_box xMin], min([$row_box xMax] - $width, $x))}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    foreach {left right} $next_free {
        if {$x < $right && $x + $width > $left} { set x [expr {$right + $site_width}] }
    }
    $mux setOrient [$top_row getOrient]
    $mux setLocation $x [$row_box yMin]
    $mux setPlacementStatus FIRM
    lappend next_free $x [expr {$x + $width}]
    puts [format "Clock mux %s at (%.2f, %.2f) um under %s_clk" $domain [expr {$x / double($dbu)}] \
        [expr {[$row_box yMin] / double($dbu)}] $domain]
}
