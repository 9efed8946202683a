# Registers that only drive SRAM inputs

# The rate loop's read address registers were placed at the SRAM pins, so the
# logic in front of them drove up to 450 um of wire across the SRAM rows, where
# no buffer can stand (rd_addr[40], 2.5 ns slew at global route). Each register
# whose output reaches only SRAM pins and scan inputs moves next to the gate that
# drives its D pin. The long wire is then on the register's output, where the
# SRAM address has about 5 ns to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_distance [expr {100 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    set output [$inst findITerm Q]
    if {$data eq "NULL" || $output eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[$output getNet] eq "NULL" || [$data getNet] eq "NULL"} continue

    set macro_loads 0
    set other_loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macro_loads
        } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
            incr other_loads
        }
    }
    if {$macro_loads == 0 || $other_loads > 0} continue

    set driver [net_driver [$data getNet]]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($driver_x - $x) + abs($driver_y - $y) < $min_distance} continue
    $inst setLocation $driver_x $driver_y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "Register moves: $moved registers moved next to their data drivers"
