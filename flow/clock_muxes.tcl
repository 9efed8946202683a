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

# scan_clk branches
# One buffer at the scan_clk pin drives only the core_clk and cfg_clk muxes
# beside it, and another the long branch to the link and air muxes at the
# corners, so that the corners' wire does not load core_clk's way in.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_pin [lindex [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBoxes] 0]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach {branch domains} {near {core cfg} far {fha fhb air}} {
    set buffer [odb::dbInst_create $block $buffer_master scan_clk_$branch]
    set branch_net [odb::dbNet_create $block scan_clk_$branch]
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm X] connect $branch_net
    foreach domain $domains {
        set mux [$block findInst u_reset_ctrl/u_clock_mux_$domain/u_cell]
        set moved 0
        foreach iterm [$mux getITerms] {
            if {[$iterm getNet] eq $scan_net} {
                $iterm disconnect
                $iterm connect $branch_net
                incr moved
            }
        }
        if {$moved != 1} { error "clock mux of $domain has $moved pins on scan_clk" }
    }
    $buffer setLocation [$scan_pin xMin] [$row_box yMin]
    $buffer setPlacementStatus PLACED
}
foreach iterm [$scan_net getITerms] {
    if {![string match scan_clk_* [[$iterm getInst] getName]]} {
        error "scan_clk reaches [[$iterm getInst] getName] as well"
    }
}
puts "scan_clk split into a near branch (core, cfg) and a far branch (fha, fhb, air)"
