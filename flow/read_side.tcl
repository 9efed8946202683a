# Read side at the SRAMs, ahead of the first global placement

# Clock to B_DOUT takes 5.3 ns of the 7.52 ns cycle at the slow corner, so each
# read register is fixed beside its pin. Left to itself the placer pulled the
# registers up to 1,080 um away, toward the history and the Farrow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::halo [expr {round(10.0 * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_route_fifo_(\d)/} [$inst getName] -> route]} {
        dict set srams $route $inst
    }
}
if {[dict size $srams] != 8} { error "expected the SRAMs of routes 0 to 7, found [dict size $srams]" }

# First row outside the keep-out on the pin side: below an R0 macro, above an
# MX one
proc pin_row {sram} {
    set block [ord::get_db_block]
    set box [$sram getBBox]
    set below [expr {[$sram getOrient] eq "R0"}]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {$below} {
            if {[$row_box yMax] > [$box yMin] - $::halo} continue
            if {$best eq "" || [$row_box yMax] > [[$best getBBox] yMax]} { set best $row }
        } else {
            if {[$row_box yMin] < [$box yMax] + $::halo} continue
            if {$best eq "" || [$row_box yMin] < [[$best getBBox] yMin]} { set best $row }
        }
    }
    if {$best eq ""} { error "no row beside the pins of [$sram getName]" }
    return $best
}

# The register on a B_DOUT net, found by its D pin
proc read_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$iterm getName] is not connected" }
    set registers {}
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D"} { lappend registers [$load getInst] }
    }
    if {[llength $registers] != 1} {
        error "[$iterm getName] drives [llength $registers] register inputs, one expected"
    }
    return [lindex $registers 0]
}

set fixed 0
dict for {route sram} $srams {
    set row [pin_row $sram]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]

    # Registers in pin order along the row, each on the site grid under its
    # pin and clear of the one before
    set items {}
    foreach iterm [$sram getITerms] {
        if {![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        lappend items [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [read_register $iterm]]
    }
    if {[llength $items] != 32} { error "[$sram getName] has [llength $items] B_DOUT pins, 32 expected" }

    set next_free [$row_box xMin]
    foreach item [lsort -integer -index 0 $items] {
        lassign $item pin_x register
        set width [[$register getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        set x [expr {max($x, $next_free)}]
        if {$x + $width > [$row_box xMax]} { error "row beside [$sram getName] is full at [$register getName]" }
        $register setOrient [$row getOrient]
        $register setLocation $x [$row_box yMin]
        $register setPlacementStatus FIRM
        set next_free [expr {$x + $width}]
        incr fixed
    }
}
puts "Read registers: $fixed fixed beside their B_DOUT pins"

# Placement regions
# In one cycle the loop selects among the eight write counts and sends its read
# requests (rd_en, rd_addr) to all eight SRAMs. The loop is held in one region
# of band A, where the placer put it when it was free, together with the write
# pointer synchronizers and their Gray-to-binary logic, so that the only wires
# across the middle rows are register to pin (requests) or a bounded crossing
# (Gray pointers). A region spans its band's height, and its width puts its
# members at region_density of its rows.
#
# The histories are held together in band B, as release 1.1's placer had put
# them. Beside the loop region a free history of band A spread over the whole
# of band A and into band B, and its gated clock trees reached 3.4 ns of
# insertion at global route. Held at the east ends of the bands, the histories
# pushed the crossbar into band B and the placement missed by 2 ns, and with
# band A's history right east of the loop global route did not clear its
# overflow (runs/read-side-1.rst). The history of band B is centred where the
# placer put it when free (x = 867 um), and band A's stands east of it.
set ::region_density 0.55

# Band A lies between rows A-mid (MX, pins north) and A-north (R0, pins south)
proc band {south north} {
    set y0 [expr {[[$south getBBox] yMax] + $::halo}]
    set y1 [expr {[[$north getBBox] yMin] - $::halo}]
    return [list $y0 $y1]
}
set bands [dict create \
    a [band [dict get $srams 2] [dict get $srams 0]] \
    b [band [dict get $srams 4] [dict get $srams 6]]]

proc region_members {pattern} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
        set name [$inst getName]
        if {[regexp {^u_route_fifo_\d/[^/]+$} $name] && [$master isSequential]} continue
        if {[regexp $pattern $name]} { lappend members $inst }
    }
    return $members
}

# Cell area (um2) of members, and the width (um) that puts them at
# region_density over a band's height
proc member_area {members} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

proc region_width {members band {density ""}} {
    if {$density eq ""} { set density $::region_density }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $band band_y0 band_y1
    return [expr {[member_area $members] / $density / (($band_y1 - $band_y0) / double($dbu))}]
}

# Region of members over a band's height, from x0 to x1 (um), on the site grid
# and whole rows
proc hold_in_region {name members band x0 x1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area [member_area $members]
    lassign $band band_y0 band_y1

    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set origin_x [[$row getBBox] xMin]
    set origin_y [[$row getBBox] yMin]
    set box_x0 [expr {$origin_x + int(ceil(($x0 * $dbu - $origin_x) / $site_width)) * $site_width}]
    set box_x1 [expr {$origin_x + int(floor(($x1 * $dbu - $origin_x) / $site_width)) * $site_width}]
    set box_y0 [expr {$origin_y + int(ceil(($band_y0 - $origin_y) / double($row_height))) * $row_height}]
    set box_y1 [expr {$origin_y + int(floor(($band_y1 - $origin_y) / double($row_height))) * $row_height}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "Region %s: %d cells, %.0f um2, in x %.1f to %.1f um, y %.1f to %.1f um (%.0f%%)" \
        $name [llength $members] $area [expr {$box_x0 / double($dbu)}] [expr {$box_x1 / double($dbu)}] \
        [expr {$box_y0 / double($dbu)}] [expr {$box_y1 / double($dbu)}] \
        [expr {100 * $area * $dbu * $dbu / (($box_x1 - $box_x0) * double($box_y1 - $box_y0))}]]
}

# The loop is centred where the placer put it in release 1.1, x = 540 um
set loop [region_members {^u_rate_loop/|^u_route_fifo_\d/u_sync_write/|^u_route_fifo_\d/[^/]+$}]
set loop_width [region_width $loop [dict get $bands a]]
set loop_x0 [expr {max([[$block getCoreArea] xMin] / double($dbu), 540.0 - $loop_width / 2)}]

# Slot pipeline
# Cycle S + 1 runs from the selected route's registers (s1_*) through the
# phase add and the state rules to the eight routes' phase and state registers.
# Spread over the loop's 950 um, the carry reached the rd registers 4.8 ns late
# (placement, before repair). The s1_* registers, the write counts with their
# elapsed counts and the route flags, which feed them, get a region of their
# own at the loop's centre, inside the loop's, and the logic of cycle S + 1
# follows them there. The registers fill 15% of it (400 um wide). Narrower
# regions packed the loop's logic over 80% and left the loop or the Farrow
# further from timing in trial placements (runs/route-state-1.rst).
set slot_pattern {^u_rate_loop/(s1_|write_count|elapsed_next|count_parity|down_seen|reacquire|off_seen|filled)}
set slot [region_members $slot_pattern]
set loop [lmap inst $loop {if {[regexp $slot_pattern [$inst getName]]} continue; set inst}]
set slot_width [region_width $slot [dict get $bands a] 0.15]
hold_in_region loop $loop [dict get $bands a] $loop_x0 [expr {$loop_x0 + $loop_width}]
hold_in_region slot $slot [dict get $bands a] [expr {540.0 - $slot_width / 2}] [expr {540.0 + $slot_width / 2}]

set history_b [region_members {^u_history_b/}]
set history_width [region_width $history_b [dict get $bands b]]
set history_x0 [expr {867.0 - $history_width / 2}]
hold_in_region history_b $history_b [dict get $bands b] $history_x0 [expr {$history_x0 + $history_width}]
set history_a [region_members {^u_history_a/}]
set history_x0 [expr {867.0 + $history_width / 2}]
hold_in_region history_a $history_a [dict get $bands b] $history_x0 \
    [expr {$history_x0 + [region_width $history_a [dict get $bands b]]}]
