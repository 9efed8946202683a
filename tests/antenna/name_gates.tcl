# Instances under the gates that the antenna deck reported
# ANTENNA_ODB=final.odb ANTENNA_POINTS=points.txt openroad -exit tests/antenna/name_gates.tcl
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [open $::env(ANTENNA_POINTS)]
while {[gets $points line] >= 0} {
    lassign $line x y rule ratio
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            lappend found "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    puts "gate at ($x, $y) um, $rule $ratio: [expr {[llength $found] ? [join $found {, }] : {no instance}}]"
}
close $points
