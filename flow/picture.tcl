# Picture of the placed layout, cells colored by unit

set odb $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(PICTURE_ODB)]} { set odb $::env(PICTURE_ODB) }
read_db $odb
set block [ord::get_db_block]

proc box_line {name box} {
    return "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set boxes $::env(OBJECTS_DIR)/place_boxes.txt
set out [open $boxes w]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {[[$inst getMaster] isBlock]} { set unit sram }
    puts $out [box_line $unit [$inst getBBox]]
}
close $out

exec $::env(PYTHON_EXE) flow/picture.py $boxes $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
