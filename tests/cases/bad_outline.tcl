# Bad input for the floorplan check: BAD_ODB=FILE openroad -exit tests/cases/bad_outline.tcl
# Bad input for the outline check: the die grows by 9.6 um east-west and 5.3 um
# north-south, which keeps 1.8:1 but leaves the outline fixed at RTL freeze.
read_db build/flow-route/results/ihp-sg13g2/vyborg_crx/base/3_3_place_gp.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMax] + round(9.6 * $dbu)}] [expr {[$die yMax] + round(5.32 * $dbu)}]]
puts "die now [expr {([$die xMax] + round(9.6 * $dbu)) / double($dbu)}] x [expr {([$die yMax] + round(5.32 * $dbu)) / double($dbu)}] um"
write_db $::env(BAD_ODB)
