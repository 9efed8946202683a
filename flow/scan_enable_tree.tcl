# Scan enable tree

# scan_en is held by case analysis in the flow's constraints, so the resizer
# leaves it alone and the port drove all 6,680 scan and clock gate enables on one
# net. Its slew broke the Liberty limit at every pin and each antenna check spent
# 27 minutes on that net. It gets the same kind of buffer tree as the resets,
# rooted at the port's pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_sinks [llength [net_loads $scan_enable]]

set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
set levels [build_reset_tree [$scan_enable getName] scan_en $pin_location]
puts "Scan enable tree: $scan_enable_sinks sinks, $levels levels below the root buffer"
