# Abstract LEF of the final block

set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }

# TopMetal2 belongs to the chip top
set top_layer [$tech findLayer TopMetal2]
set drawn 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_layer} { incr drawn }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_layer} { incr drawn }
        }
    }
}
if {$drawn} { error "$drawn supply or pin shapes on TopMetal2" }

# Ports and supply stripes as the database has them, for the read-back check
set expected [open $out/work/abstract_expected.txt w]
puts $expected "size $width $height $dbu"
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $expected [list pin $name $type [$bterm getIoType] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            puts $expected [list stripe $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $expected

write_abstract_lef -bloat_occupied_layers $out/work/abstract_raw.lef

# Obstructions
# The writer blocks each used layer over the whole outline, pins included. A
# TopMetal2 via onto a supply stripe, or a wire to an edge pin, would then land
# in an obstruction at the chip top, so each layer's obstruction is cut back to
# the layer's spacing around the pins that it carries.
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set raw [open $out/work/abstract_raw.lef]
set text [read $raw]
close $raw
if {![regexp {^(.*\n)  OBS\n.*?\n  END\n(END vyborg_crx\n.*)$} $text -> head tail]} {
    error "no obstruction section in the written abstract"
}

proc micron {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

set obstruction "  OBS\n"
foreach layer_name $obstructed {
    set layer [$tech findLayer $layer_name]
    set space [$layer getSpacing]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend pins [list [expr {max(0, [$box xMin] - $space)}] [expr {max(0, [$box yMin] - $space)}] \
                    [expr {min($width, [$box xMax] + $space)}] [expr {min($height, [$box yMax] + $space)}]]
            }
        }
    }

    # Vertical slabs between pin edges, each blocked outside the pins that span it
    set edges [list 0 $width]
    foreach pin $pins { lappend edges [lindex $pin 0] [lindex $pin 2] }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set covered {}
        foreach pin $pins {
            lassign $pin xl yl xh yh
            if {$xl <= $left && $xh >= $right} { lappend covered [list $yl $yh] }
        }
        set free {}
        set bottom 0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span yl yh
            if {$yl > $bottom} { lappend free [list $bottom $yl] }
            set bottom [expr {max($bottom, $yh)}]
        }
        if {$bottom < $height} { lappend free [list $bottom $height] }

        # Neighbouring slabs with the same gaps merge into one rectangle
        if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $free]
        }
    }

    append obstruction "    LAYER $layer_name ;\n"
    foreach slab $slabs {
        lassign $slab left right free
        foreach span $free {
            append obstruction "     RECT  [micron $left] [micron [lindex $span 0]] [micron $right] [micron [lindex $span 1]] ;\n"
        }
    }
}
append obstruction "  END\n"

set lef [open $out/vyborg_crx.lef w]
puts -nonewline $lef "# vyborg_crx abstract, written by make views\n$head$obstruction$tail"
close $lef
