# Scan flops

# Swap every flop for its scan twin before the power grid exists, because
# scan_replace crashes on IHP once the grid is built. The chains are stitched later.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "Scan flops after replacement: $scan_flops"
