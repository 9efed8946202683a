# Read-back check of the abstract LEF against the final database

set out $::env(VIEWS_DIR)
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $out/vyborg_crx.lef

set master [[ord::get_db] findMaster vyborg_crx]
if {$master eq "NULL"} { error "the abstract holds no macro vyborg_crx" }
set failures {}

# Outline
set expected [open $out/work/abstract_expected.txt]
set size [gets $expected]
lassign $size - width height dbu
if {$dbu != [[ord::get_db_tech] getDbUnitsPerMicron]} { error "database units differ from the technology's" }
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend failures "outline [$master getWidth] x [$master getHeight], the layout is $width x $height"
}

# Shapes as the abstract has them
set shapes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set blocked {}
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc covers {outer inner} {
    lassign $outer xl yl xh yh
    lassign $inner il jl ih jh
    expr {$xl <= $il && $yl <= $jl && $xh >= $ih && $yh >= $jh}
}

proc overlaps {one two} {
    lassign $one xl yl xh yh
    lassign $two il jl ih jh
    expr {$xl < $ih && $il < $xh && $yl < $jh && $jl < $yh}
}

# Every port of the layout, on its layer and edge
set ports {}
set stripes 0
while {[gets $expected line] >= 0} {
    set kind [lindex $line 0]
    if {$kind eq "pin"} {
        lassign $line - name type direction layer xl yl xh yh
        dict set ports $name $type
        set box [list $xl $yl $xh $yh]
        set found 0
        if {[dict exists $shapes $name]} {
            foreach shape [dict get $shapes $name] {
                if {[lindex $shape 0] eq $layer && [covers [lrange $shape 1 end] $box]} { set found 1 }
            }
        }
        if {!$found} { lappend failures "$name: no $layer shape at $box" }
        if {$type ni {POWER GROUND} && !($xl == 0 || $yl == 0 || $xh == $width || $yh == $height)} {
            lappend failures "$name: not on an edge in the layout"
        }
    } elseif {$kind eq "stripe"} {
        lassign $line - name xl yl xh yh
        set found 0
        if {[dict exists $shapes $name]} {
            foreach shape [dict get $shapes $name] {
                if {[lindex $shape 0] eq "TopMetal1" && [covers [lrange $shape 1 end] [list $xl $yl $xh $yh]]} { set found 1 }
            }
        }
        if {!$found} { lappend failures "$name: TopMetal1 stripe at $xl $yl $xh $yh is not a pin" }
        incr stripes
    }
}
close $expected
foreach name [dict keys $shapes] {
    if {![dict exists $ports $name]} { lappend failures "$name: a pin that the layout does not have" }
}
dict for {name type} $ports {
    if {![dict exists $shapes $name]} { lappend failures "$name: missing" }
}

# Supply pins on TopMetal1 only
set supplies 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    incr supplies
    foreach shape [dict get $shapes [$mterm getName]] {
        if {[lindex $shape 0] ne "TopMetal1"} { lappend failures "[$mterm getName]: a shape on [lindex $shape 0]" }
    }
}
if {$supplies != 2} { lappend failures "$supplies supply pins, VDD and VSS expected" }

# Obstructions on Metal1 to Metal5 and TopMetal1, clear of the pins
set layers [lsort [dict keys $blocked]]
if {$layers ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
    lappend failures "obstructions on $layers"
}
dict for {name list} $shapes {
    foreach shape $list {
        set layer [lindex $shape 0]
        if {$layer eq "TopMetal2"} { lappend failures "$name: a shape on TopMetal2" }
        if {![dict exists $blocked $layer]} continue
        foreach box [dict get $blocked $layer] {
            if {[overlaps $box [lrange $shape 1 end]]} { lappend failures "$name: under an obstruction on $layer" }
        }
    }
}

set signals [expr {[dict size $ports] - $supplies}]
puts "abstract: [format %.2f [expr {$width / double($dbu)}]] x [format %.2f [expr {$height / double($dbu)}]] um, $signals signal pins, $supplies supply pins over $stripes TopMetal1 stripes"
dict for {layer list} $blocked { puts "abstract: $layer obstruction of [llength $list] rectangles" }
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "abstract: $failure" }
    error "abstract: [llength $failures] faults"
}
puts "abstract: read back, every port on its layer and edge"
