# Scan enable tree

# scan_en is held by case analysis in the flow's constraints, so the resizer
# leaves it alone and the port drove all 6,680 scan and clock gate enables on one
# net. Its slew broke the Liberty limit at every pin and each antenna check spent
# 27 minutes on that net. It gets a buffer tree, built from the top down: each
# net's loads are split by position into up to 8 groups, each behind a buffer at its
# centroid. Built from the leaves up, every insertion rebuilt the Steiner tree of
# the whole remaining net, which took over 20 minutes.
proc split_parts {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_parts [lrange $sorted 0 $half-1] [expr {$parts / 2}]] \
        [split_parts [lrange $sorted $half end] [expr {$parts / 2}]]]
}

proc split_net {net tag} {
    set loads [net_loads $net]
    if {[llength $loads] <= $::reset_fanout} { return 0 }
    set block [ord::get_db_block]
    set buffers 0
    set parts 1
    while {$parts < $::reset_fanout && $parts * $::reset_fanout < [llength $loads]} { set parts [expr {$parts * 2}] }
    foreach group [split_parts $loads $parts] {
        set pins [lmap item $group { lindex $item 0 }]
        set cell [expr {[llength $group] <= $::reset_fanout ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
            -location [centroid $group] -buffer_name ${tag}_$buffers -net_name ${tag}_${buffers}_net
        # insert_buffer appends a number to the names, so the new net is found from a load.
        set first [lindex $pins 0]
        set slash [string last / $first]
        set inst [$block findInst [string range $first 0 $slash-1]]
        set branch [[$inst findITerm [string range $first $slash+1 end]] getNet]
        incr buffers
        incr buffers [split_net $branch ${tag}_[expr {$buffers - 1}]]
    }
    return $buffers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_sinks [llength [net_loads $scan_enable]]
set buffers [split_net $scan_enable scan_en]

# Root buffer at the port
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
insert_buffer -net [$scan_enable getName] -load_pins [lmap item [net_loads $scan_enable] { lindex $item 0 }] \
    -buffer_cell sg13g2_buf_16 -location $pin_location -buffer_name scan_en_root -net_name scan_en_root_net
puts "Scan enable tree: $scan_enable_sinks sinks, [expr {$buffers + 1}] buffers"
