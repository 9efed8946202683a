# Scan chain stitching by clock tree and location

# Chains 0 to 5 share core_clk, the others take one domain each.
set scan_chain_domains {core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk fha_clk fhb_clk air_clk}
set scan_mux_domains {
    u_reset_ctrl/u_clock_mux_core/u_cell core_clk
    u_reset_ctrl/u_clock_mux_cfg/u_cell  cfg_clk
    u_reset_ctrl/u_clock_mux_fha/u_cell  fha_clk
    u_reset_ctrl/u_clock_mux_fhb/u_cell  fhb_clk
    u_reset_ctrl/u_clock_mux_air/u_cell  air_clk
}

# Walk from a flop's clock pin back to a domain's clock mux through buffers
# and clock gates. An empty result means the flop is on no known tree.
proc scan_clock_domain {inst mux_domains} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[dict exists $mux_domains [$cell getName]] && $pin eq "X"} {
            return [dict get $mux_domains [$cell getName]]
        }
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A first stage is stage1 of a crx_sync or crx_reset_sync. The monitor's
# toggle synchronizer is a crx_sync, so it is covered too. Synthesis makes the
# module names unique (crx_reset_sync_u_reset_sync_fha, $paramod\crx_sync\...),
# so only the start of the name is matched.
proc scan_first_stage {inst} {
    set module [$inst getModule]
    if {$module eq "NULL"} {
        return 0
    }
    set module [$module getName]
    set leaf [lindex [split [$inst getName] /] end]
    return [expr {[regexp {(^|\\)crx_(reset_)?sync(\\|_|$)} $module] && [string match stage1* $leaf]}]
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# U-shaped serpentine: down the west half row by row, then back up the east
# half, so that a chain starts and ends at the north side of its area where
# the scan pins are.
proc scan_order {flops} {
    set points {}
    foreach inst $flops {
        lappend points [list $inst {*}[scan_location $inst]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set x_middle [expr {($x_low + $x_high) / 2.0}]

    set half_width [expr {max(1.0, ($x_high - $x_low) / 2.0)}]
    set height [expr {max(1.0, double($y_high - $y_low))}]
    set pitch [expr {sqrt($half_width * $height / max(1, [llength $flops] / 2))}]
    set rows [expr {max(1, int(round($height / $pitch)))}]
    set row_height [expr {$height / $rows}]

    set west {}
    set east {}
    foreach point $points {
        lassign $point inst x y
        set row [expr {min($rows - 1, int(($y_high - $y) / $row_height))}]
        if {$x <= $x_middle} {
            lappend west [list $inst $row $x]
        } else {
            lappend east [list $inst [expr {2 * $rows - 1 - $row}] $x]
        }
    }

    set order {}
    foreach item [lsort -command scan_serpentine [concat $west $east]] {
        lappend order [lindex $item 0]
    }
    return $order
}

proc scan_serpentine {a b} {
    lassign $a -> row_a x_a
    lassign $b -> row_b x_b
    if {$row_a != $row_b} {
        return [expr {$row_a < $row_b ? -1 : 1}]
    }
    if {$x_a == $x_b} {
        return 0
    }
    set ascending [expr {$row_a % 2 == 0}]
    return [expr {($x_a < $x_b) == $ascending ? -1 : 1}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by domain
set domain_flops [dict create]
set lost {}
set first_stages 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    incr first_stages [scan_first_stage $inst]
    set domain [scan_clock_domain $inst $scan_mux_domains]
    if {$domain eq ""} {
        lappend lost [$inst getName]
    } else {
        dict lappend domain_flops $domain $inst
    }
}
if {[llength $lost] > 0} {
    error "scan: [llength $lost] scan flops on no known clock tree, first [lindex $lost 0]"
}

# The design has synchronizers, so finding none means the name match broke.
if {$first_stages == 0} {
    error "scan: no synchronizer first stage found"
}

# Chain membership
# core_clk flops are cut into six equal columns by x before ordering.
set core_points {}
foreach inst [dict get $domain_flops core_clk] {
    lappend core_points [list $inst [lindex [scan_location $inst] 0]]
}
set core_flops [lmap point [lsort -integer -index 1 $core_points] {lindex $point 0}]
set core_chains [llength [lsearch -all $scan_chain_domains core_clk]]
set core_count [llength $core_flops]
set chain_members {}
for {set part 0} {$part < $core_chains} {incr part} {
    set first [expr {$part * $core_count / $core_chains}]
    set last [expr {($part + 1) * $core_count / $core_chains - 1}]
    lappend chain_members [lrange $core_flops $first $last]
}
foreach domain [lrange $scan_chain_domains $core_chains end] {
    if {![dict exists $domain_flops $domain]} {
        error "scan: no scan flops on $domain"
    }
    lappend chain_members [dict get $domain_flops $domain]
}

# Order and stitch
set scan_en_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set report_lines {}

foreach domain $scan_chain_domains flops $chain_members chain [lsearch -all $scan_chain_domains *] {
    set order [scan_order $flops]

    # Move a synchronizer first stage off the end of the chain, because the
    # crossings check fails one that drives scan_out.
    if {[scan_first_stage [lindex $order end]]} {
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
            if {![scan_first_stage [lindex $order $k]]} {
                set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
                break
            }
        }
    }

    # Tie cell on scan_out
    # The constant from the RTL reaches each port as a tie cell of its own.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan: scan_out\[$chain\] has [$tie getName] on it, expected only a tie cell"
        }
        odb::dbInst_destroy $tie
    }

    # scan_in to the first SCD, each Q to the next SCD
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$in_bterm getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_bterm connect $previous_net
    }
    set wire 0
    set previous_location {}
    foreach inst $order {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            error "scan: [$inst getName] SCD is already connected"
        }
        $scd connect $previous_net
        [$inst findITerm SCE] connect $scan_en_net

        set q [$inst findITerm Q]
        set previous_net [$q getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $q connect $previous_net
        }

        set location [scan_location $inst]
        if {$previous_location ne ""} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous_location 0]) \
                + abs([lindex $location 1] - [lindex $previous_location 1])}]
        }
        set previous_location $location
    }

    # Last Q to scan_out through a buffer, which keeps the port load off the
    # functional net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}$previous_location
    $buffer setPlacementStatus PLACED

    set head [lindex $order 0]
    set tail [lindex $order end]
    lappend report_lines [format "%-5d  %-8s  %6d  %9.0f  %s  %s" $chain $domain [llength $order] \
        [expr {$wire / double($dbu)}] [$head getName] [$tail getName]]
    if {[scan_first_stage $tail]} {
        error "scan: chain $chain ends on the synchronizer first stage [$tail getName]"
    }
}

global_connect

# Every SCD driven, every SCE on scan_en
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        continue
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        lappend open "[$inst getName]/SCD"
    }
    if {[[$inst findITerm SCE] getNet] ne $scan_en_net} {
        lappend open "[$inst getName]/SCE"
    }
}
if {[llength $open] > 0} {
    error "scan: [llength $open] scan pins left open, first [lindex $open 0]"
}

# Chain report
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set stream [open $report_file w]
puts $stream "# Scan chains, written by flow/scan_stitch.tcl"
puts $stream "# wire_um is the Manhattan length of the chain's links between flop centres"
puts $stream "# $first_stages synchronizer first stages, none at a chain's end"
puts $stream [format "%-5s  %-8s  %6s  %9s  %s  %s" chain domain length wire_um first last]
foreach line $report_lines {
    puts $stream $line
}
close $stream
puts "scan: [llength $report_lines] chains stitched, report $report_file"
foreach line $report_lines {
    puts "scan: $line"
}
