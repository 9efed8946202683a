# Antenna diodes at the SRAM pins

# The SRAM abstract gives each pin's gate area but none of the macro's own
# wiring behind the pin, which can take up to 41% of the antenna limit in the
# GDS. check_antennas therefore passed two address nets that break the rule
# once the macro's layout is counted (249 on Metal3 and 239 on Metal4, against
# 200). Every SRAM input, and every gate that an SRAM output drives, gets an
# sg13g2_antennanp beside it ahead of global route, so that the diode joins the
# net on the pin's own short wire whatever route the net takes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_width [$::diode_master getWidth]
set ::diode_height [$::diode_master getHeight]
set macro_halo [expr {round(10.0 * $dbu)}]

proc add_macro_diode {net x y} {
    set name "sram_diode_$::macro_diode_count"
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x - $::diode_width / 2}] $y
    $diode setPlacementStatus PLACED
    lappend ::macro_diodes $diode
    set ::is_macro_diode($name) 1
    incr ::macro_diode_count
}

set ::macro_diodes {}
set ::macro_diode_count 0
set sram_inputs 0
set sram_loads 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] == [$iterm isInputSignal]} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

        # Input: first row outside the keep-out on the pin's edge
        if {[$iterm isInputSignal]} {
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - $macro_halo - $::diode_height}]
            } else {
                set y [expr {[$box yMax] + $macro_halo}]
            }
            add_macro_diode $net $pin_x $y
            incr sram_inputs
            continue
        }

        # Output: beside each standard cell input on the net
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            add_macro_diode $net [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
            incr sram_loads
        }
    }
}

# Only the new diodes move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::is_macro_diode([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Distance from each diode to its pin
set farthest 0.0
set total 0.0
foreach diode $::macro_diodes {
    set diode_box [$diode getBBox]
    set net [[$diode findITerm A] getNet]
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set pin [$iterm getBBox]
        set dx [expr {max(0, max([$pin xMin] - [$diode_box xMax], [$diode_box xMin] - [$pin xMax]))}]
        set dy [expr {max(0, max([$pin yMin] - [$diode_box yMax], [$diode_box yMin] - [$pin yMax]))}]
        set distance [expr {double($dx + $dy) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set farthest [expr {max($farthest, $nearest)}]
    set total [expr {$total + $nearest}]
}
puts [format "SRAM antenna diodes: %d at SRAM inputs, %d at gates driven by SRAM outputs, %.1f um from the pin on average and %.1f um at most" \
    $sram_inputs $sram_loads [expr {$total / max(1, [llength $::macro_diodes])}] $farthest]
