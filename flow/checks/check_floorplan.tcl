# Floorplan targets held against the floorplan and the placed database

set floorplan_odb $::env(RESULTS_DIR)/2_floorplan.odb
set placed_odb $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} { set floorplan_odb $::env(CHECK_FLOORPLAN_ODB) }
if {[info exists ::env(CHECK_PLACED_ODB)]} { set placed_odb $::env(CHECK_PLACED_ODB) }

set failures 0
set lines {}
proc result {name ok text} {
    global failures lines
    if {!$ok} { incr failures }
    lappend lines [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc open_block {path} {
    if {![file exists $path]} { error "$path does not exist" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$path holds no design" }
    return [$chip getBlock]
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_microns {block box} {
    return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
        [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# SCD pins and the scan_out port that a net reaches, across buffers and delay cells
proc chain_links {net port} {
    set links {}
    set reached_out 0
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { set reached_out 1 }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend links $inst
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $links $reached_out]
}

# Clock tree of a flop: the domain of the clock mux that its clock pin reaches
# through buffers and clock gates
proc chain_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return none }
        if {[regexp {^u_reset_ctrl/u_clock_mux_(\w+)/} [$driver getName] -> domain]} { return $domain }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

if {[catch {
    # Utilization at the floorplan
    set block [open_block $floorplan_odb]
    lassign [box_microns $block [$block getCoreArea]] x0 y0 x1 y1
    set area 0.0
    set sram 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set value [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        if {[$master isBlock]} {
            set sram [expr {$sram + $value}]
        } else {
            set area [expr {$area + $value}]
        }
    }
    # The outline was fixed at RTL freeze for 53%, so a smaller netlist gives
    # less and only a larger one is an error.
    set utilization [expr {100 * ($area + $sram) / (($x1 - $x0) * ($y1 - $y0))}]
    result utilization [expr {$utilization <= 54}] \
        [format "%.2f%% of the core at the floorplan (cells %.0f um2, SRAMs %.0f um2), 53%% at RTL freeze, at most 54" \
            $utilization $area $sram]

    # Outline
    set block [open_block $placed_odb]
    lassign [box_microns $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    set ratio [expr {$die_width / $die_height}]
    result outline [expr {abs($ratio - 1.8) <= 0.009 && abs($die_width - 2340.48) < 0.01 && abs($die_height - 1300.32) < 0.01}] \
        [format "die %.2f x %.2f um, %.3f:1 east-west, fixed at RTL freeze as 2340.48 x 1300.32 um" $die_width $die_height $ratio]
    lassign [box_microns $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

    # SRAM rows, from north to south, and orientations
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {^u_route_fifo_(\d)/} [$inst getName] -> route]} {
                error "macro [$inst getName] belongs to no route FIFO"
            }
            dict set srams $route $inst
        }
    }
    result sram_count [expr {[lsort [dict keys $srams]] eq {0 1 2 3 4 5 6 7}}] \
        "SRAMs of routes [lsort [dict keys $srams]]"
    set plan {
        A-north {0 1} R0
        A-mid   {2 3} MX
        B-mid   {6 7} R0
        B-south {4 5} MX
    }
    set previous ""
    foreach {row routes orient} $plan {
        lassign $routes west east
        set west_box [box_microns $block [[dict get $srams $west] getBBox]]
        set east_box [box_microns $block [[dict get $srams $east] getBBox]]
        set orients [list [[dict get $srams $west] getOrient] [[dict get $srams $east] getOrient]]
        set fixed [expr {[[dict get $srams $west] isFixed] && [[dict get $srams $east] isFixed]}]
        set ok [expr {$orients eq [list $orient $orient] && $fixed
            && [lindex $west_box 1] == [lindex $east_box 1]
            && [lindex $west_box 2] < [lindex $east_box 0]}]
        if {$previous ne ""} {
            set ok [expr {$ok && [lindex $west_box 3] <= [lindex $previous 1] + 0.01}]
        }
        result row/$row $ok [format "routes %d and %d at y = %.2f um, %s, %s, %s" $west $east \
            [lindex $west_box 1] [join $orients /] [expr {$fixed ? "fixed" : "not fixed"}] \
            [expr {$previous eq "" || [lindex $west_box 3] <= [lindex $previous 1] + 0.01 ? "in order" : "out of order"}]]
        set row_box($row) [list [lindex $west_box 0] [lindex $west_box 1] [lindex $east_box 2] [lindex $west_box 3]]
        set row_gap($row) [list [lindex $west_box 2] [lindex $east_box 0]]
        set previous $west_box
    }

    # Macro legality: inside the core, on the manufacturing grid, apart from each other
    set grid [[[$block getDataBase] getTech] getManufacturingGrid]
    set illegal {}
    dict for {route inst} $srams {
        set box [box_microns $block [$inst getBBox]]
        lassign $box mx0 my0 mx1 my1
        if {$mx0 < $core_x0 || $my0 < $core_y0 || $mx1 > $core_x1 || $my1 > $core_y1} {
            lappend illegal "$route outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend illegal "$route off the grid" }
        dict for {other other_inst} $srams {
            if {$other > $route && [overlap $box [box_microns $block [$other_inst getBBox]]] > 0} {
                lappend illegal "$route overlaps $other"
            }
        }
    }
    result sram_legal [expr {[llength $illegal] == 0}] \
        [expr {[llength $illegal] ? [join $illegal ", "] : "inside the core, on the grid, no overlap"}]

    # Channel through the middle rows
    foreach row {A-mid B-mid} {
        set gap [expr {[lindex $row_gap($row) 1] - [lindex $row_gap($row) 0]}]
        result channel/$row [expr {$gap >= 79.9}] \
            [format "SRAMs %.2f um apart (x = %.2f to %.2f um), at least 80" $gap {*}$row_gap($row)]
    }

    set back_to_back [expr {[lindex $row_box(A-mid) 1] - [lindex $row_box(B-mid) 3]}]
    result back_to_back [expr {$back_to_back >= 0 && $back_to_back < 3.8}] \
        [format "A-mid and B-mid %.2f um apart" $back_to_back]
    set rows_west [lindex $row_box(A-north) 0]
    set rows_east [lindex $row_box(A-north) 2]

    # Keep-outs of 10 um around each SRAM
    # No row may reach into one. Cells are only counted, because global placement
    # leaves them off the rows until detailed placement legalizes them.
    set rows_inside 0
    set cells_inside 0
    dict for {route inst} $srams {
        lassign [box_microns $block [$inst getBBox]] mx0 my0 mx1 my1
        set halo [list [expr {$mx0 - 9.99}] [expr {$my0 - 9.99}] [expr {$mx1 + 9.99}] [expr {$my1 + 9.99}]]
        foreach row [$block getRows] {
            if {[overlap $halo [box_microns $block [$row getBBox]]] > 0} { incr rows_inside }
        }
        foreach other [$block getInsts] {
            if {![[$other getMaster] isBlock] && [overlap $halo [box_microns $block [$other getBBox]]] > 0} {
                incr cells_inside
            }
        }
    }
    result keep_outs [expr {$rows_inside == 0}] \
        "$rows_inside rows within 10 um of an SRAM ($cells_inside cells there before legalization)"

    # Pin groups and their edges
    set band_a [list [lindex $row_box(A-mid) 3] [lindex $row_box(A-north) 1]]
    set band_b [list [lindex $row_box(B-south) 3] [lindex $row_box(B-mid) 1]]
    set middle [expr {($die_y0 + $die_y1) / 2}]
    set groups [list \
        fronthaul_a {fha_data* fha_sid* fha_valid fha_strobe} west $band_a \
        fronthaul_b {fhb_data* fhb_sid* fhb_valid fhb_strobe} west $band_b \
        tdm {tdm_*} east [list [expr {$middle - $die_height / 6}] [expr {$middle + $die_height / 6}]] \
        axi {axi_*} north [list $rows_west $rows_east] \
        clocks_test {core_clk cfg_clk scan_clk rst_n test_mode scan_en scan_in* scan_out*} north \
            [list $rows_east [expr {$rows_east + 250}]] \
        link_clocks {fha_clk fhb_clk} north [list $die_x0 $rows_west] \
        air_clock {air_clk} north [list [expr {$die_x1 - 50}] $die_x1]]
    set grouped {}
    foreach {group patterns edge span} $groups {
        set count 0
        set misplaced {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set member 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set member 1 }
            }
            if {!$member || [dict exists $grouped $name]} continue
            dict set grouped $name $group
            incr count
            set pins [$bterm getBPins]
            if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
                lappend misplaced $name
                continue
            }
            lassign [box_microns $block [lindex [[lindex $pins 0] getBoxes] 0]] px0 py0 px1 py1
            set x [expr {($px0 + $px1) / 2}]
            set y [expr {($py0 + $py1) / 2}]
            switch $edge {
                west  { set ok [expr {$px0 <= $die_x0 + 0.01}]; set along $y }
                east  { set ok [expr {$px1 >= $die_x1 - 0.01}]; set along $y }
                north { set ok [expr {$py1 >= $die_y1 - 0.01}]; set along $x }
            }
            if {!$ok || $along < [lindex $span 0] || $along > [lindex $span 1]} {
                lappend misplaced $name
            }
        }
        result pins/$group [expr {$count > 0 && [llength $misplaced] == 0}] \
            [format "%d pins on the %s edge within %.1f to %.1f um%s" $count $edge {*}$span \
                [expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 5]" : ""}]]
    }
    set ungrouped {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $grouped [$bterm getName]]} {
            lappend ungrouped [$bterm getName]
        }
    }
    result pins/all [expr {[llength $ungrouped] == 0}] "[llength $ungrouped] signal pins in no group $ungrouped"

    # Routing layers
    set min_layer $::env(MIN_ROUTING_LAYER)
    set max_layer $::env(MAX_ROUTING_LAYER)
    result routing_layers [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] \
        "signals on $min_layer to $max_layer, target Metal2 to Metal5"
    set tech [[$block getDataBase] getTech]
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    set high_pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $top_level} {
                    lappend high_pins [$bterm getName]
                }
                if {[$bterm getSigType] ne "SIGNAL" && [$layer getName] ne "TopMetal1"} {
                    lappend high_pins [$bterm getName]/[$layer getName]
                }
            }
        }
    }
    result pin_layers [expr {[llength $high_pins] == 0}] \
        "[llength $high_pins] signal pins above Metal5 or supply pins off TopMetal1"
    foreach net {VDD VSS} {
        set supply_pins 0
        set net_object [$block findNet $net]
        if {$net_object ne "NULL"} {
            foreach bterm [$net_object getBTerms] {
                foreach pin [$bterm getBPins] { incr supply_pins [llength [$pin getBoxes]] }
            }
        }
        result supply_pins/$net [expr {$supply_pins > 0}] "$supply_pins block pin shapes"
    }
    set top_metal2 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                    incr top_metal2
                }
            }
        }
    }
    result top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

    # Placed cell density of each region, cells over the free row area
    set regions [list \
        north_strip [list [list $core_x0 [lindex $row_box(A-north) 3] $rows_east $core_y1]] \
        band_a [list [list $core_x0 [lindex $band_a 0] $rows_east [lindex $band_a 1]]] \
        band_b [list [list $core_x0 [lindex $band_b 0] $rows_east [lindex $band_b 1]]] \
        west_channel [list \
            [list $core_x0 [lindex $row_box(A-north) 1] $rows_west [lindex $row_box(A-north) 3]] \
            [list $core_x0 [lindex $row_box(B-mid) 1] $rows_west [lindex $row_box(A-mid) 3]] \
            [list $core_x0 $core_y0 $rows_west [lindex $row_box(B-south) 3]]] \
        east_region [list [list $rows_east $core_y0 $core_x1 $core_y1]]]

    # Placement regions of the loop, its slot pipeline and the histories, which
    # global placement keeps
    set placement_regions [$block getRegions]
    set region_names [lsort [lmap region $placement_regions { $region getName }]]
    result placement_regions [expr {$region_names eq {history_a history_b loop slot}}] \
        "placement regions: $region_names, history_a history_b loop slot expected"
    foreach region $placement_regions {
        lappend regions [$region getName]_region [lmap box [$region getBoundaries] { box_microns $block $box }]
    }

    # The slot region lies inside the loop's and holds its busiest part on
    # purpose, so the loop region that holds it is the one held to the limit.
    set nested {}
    foreach {inner inner_boxes} $regions {
        foreach {outer outer_boxes} $regions {
            if {$inner eq $outer || ![string match *_region $outer]} continue
            set inside 1
            foreach box $inner_boxes {
                lassign $box x0 y0 x1 y1
                set held 0
                foreach outer_box $outer_boxes {
                    lassign $outer_box ox0 oy0 ox1 oy1
                    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} { set held 1 }
                }
                if {!$held} { set inside 0 }
            }
            if {$inside} { dict set nested $inner $outer }
        }
    }
    set rows {}
    foreach row [$block getRows] { lappend rows [box_microns $block [$row getBBox]] }
    foreach {region boxes} $regions {
        set free 0.0
        set used 0.0
        foreach box $boxes {
            foreach row $rows { set free [expr {$free + [overlap $box $row]}] }
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || ![$inst isPlaced]} continue
                lassign [box_microns $block [$inst getBBox]] ix0 iy0 ix1 iy1
                set x [expr {($ix0 + $ix1) / 2}]
                set y [expr {($iy0 + $iy1) / 2}]
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                    set used [expr {$used + ($ix1 - $ix0) * ($iy1 - $iy0)}]
                }
            }
        }
        set density [expr {$free > 0 ? 100 * $used / $free : 0}]
        if {[dict exists $nested $region]} {
            result density/$region [expr {$free > 0}] \
                [format "%.1f%% (%.0f um2 of cells in %.0f um2 of rows), inside %s, which is held to 60" \
                $density $used $free [dict get $nested $region]]
            continue
        }
        result density/$region [expr {$free > 0 && $density <= 60}] \
            [format "%.1f%% (%.0f um2 of cells in %.0f um2 of rows), at most 60" $density $used $free]
    }

    # Scan chains
    # Each chain runs from scan_in to scan_out through SCD and Q, across buffers,
    # inside one clock tree, and never ends on a synchronizer's first stage.
    # Every scan flop is on exactly one chain.
    set chain_domains {core core core core core core cfg fha fhb air}
    set on_chain {}
    for {set chain 0} {$chain < 10} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set domains {}
        set errors {}
        set reached_out 0
        while {$net ne "NULL" && [llength $flops] <= 10000} {
            lassign [chain_links $net "scan_out\[$chain\]"] next reached_out
            if {$reached_out || [llength $next] == 0} break
            if {[llength $next] > 1} {
                lappend errors "net [$net getName] feeds [llength $next] SCD pins"
                break
            }
            set inst [lindex $next 0]
            lappend flops $inst
            dict incr on_chain [$inst getName]
            lappend domains [chain_domain $inst]
            set net [[$inst findITerm Q] getNet]
        }
        set last [lindex $flops end]
        if {$last ne "" && [regexp {/stage1\$} [$last getName]]} {
            lappend errors "ends on the synchronizer first stage [$last getName]"
        }
        set expected [lindex $chain_domains $chain]
        set foreign [lsearch -all -inline -not -exact $domains $expected]
        set ok [expr {$reached_out && [llength $flops] > 0 && [llength $foreign] == 0 && [llength $errors] == 0}]
        result chain/$chain $ok [format "%d flops, clock %s, %s%s%s" [llength $flops] $expected \
            [expr {$reached_out ? "reaches scan_out" : "does not reach scan_out"}] \
            [expr {[llength $foreign] ? ", [llength $foreign] flops on other trees" : ""}] \
            [expr {[llength $errors] ? ", [join $errors {, }]" : ""}]]
    }
    set missed 0
    set twice 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set count [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
        if {$count == 0} { incr missed }
        if {$count > 1} { incr twice }
    }
    result chain/cover [expr {$missed == 0 && $twice == 0 && [dict size $on_chain] > 0}] \
        [format "%d scan flops on chains, %d on none, %d on several" [dict size $on_chain] $missed $twice]
} message]} {
    result read 0 "could not be read: $message"
}

set report [join $lines \n]
puts $report
set out [open $::env(REPORTS_DIR)/check_floorplan.txt w]
puts $out $report
close $out
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
