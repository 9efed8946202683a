# Shared tie cells

# The floorplan step gives every tied pin a tie cell of its own, about 6,000 in
# all, most of them on the reset pins of scan flops without a reset. After the
# first global placement the tied pins of one kind are grouped by location,
# up to the Liberty fanout limit of 8 within a 40 um square, and each group
# keeps one tie cell at its centre. Ties that drive a port stay as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_group_size 8
set tie_bin [expr {40 * $dbu}]

set ties_before 0
set ties_after 0
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        incr ties_before
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            incr ties_after
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend bins [list [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]] [list $x $iterm $inst]
        }
    }

    dict for {bin loads} $bins {
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_group_size} {
            set group [lrange $loads $first [expr {$first + $tie_group_size - 1}]]
            lassign [lindex $group 0] - - keep
            set keep_net [[$keep findITerm [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load - iterm inst
                set box [[$iterm getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$inst eq $keep} continue
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keep_net
                if {[llength [$old_net getITerms]] <= 1 && ![$inst isDoNotTouch]} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $old_net
                }
            }
            set count [llength $group]
            $keep setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            incr ties_after
        }
    }
}

# Ties whose pins all moved to another group
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
    }
    if {$loads == 0} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        incr ties_after -1
    }
}
puts "Tie cells: $ties_before before sharing, $ties_after after, at most $tie_group_size pins each"
