# Read-back check of the timing models in OpenSTA

set out $::env(VIEWS_DIR)
set clocks {core_clk cfg_clk fha_clk fhb_clk air_clk}
set failures {}
set insertion {}

# Ports of the layout
set ports {}
set expected [open $out/work/abstract_expected.txt]
while {[gets $expected line] >= 0} {
    if {[lindex $line 0] eq "pin"} { dict set ports [lindex $line 1] 1 }
}
close $expected

foreach corner {slow fast} {
    read_liberty $out/vyborg_crx_$corner.lib
    set cell [get_lib_cells vyborg_crx_$corner/vyborg_crx]

    # Every port of the layout, and no other
    set names {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus]} continue
        dict set names [get_name $port] 1
    }
    foreach name [dict keys $ports] {
        if {![dict exists $names $name]} { lappend failures "$corner: no port $name" }
    }
    foreach name [dict keys $names] {
        if {![dict exists $ports $name]} { lappend failures "$corner: port $name is not in the layout" }
    }

    # Arcs by clock
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set clock [expr {$from eq "NULL" ? [[$arc_set to] bus_name] : [$from bus_name]}]
        dict incr arcs "$clock [$arc_set role]"
    }

    # Insertion delay as the model states it
    set file [open $out/vyborg_crx_$corner.lib]
    set text [read $file]
    close $file
    foreach clock $clocks {
        foreach side {min max} {
            if {![dict exists $arcs "$clock $side clock tree path"]} {
                lappend failures "$corner: $clock has no $side clock tree path"
                continue
            }
            set start [string first "pin(\"$clock\")" $text]
            set next [string first "pin(" $text [expr {$start + 1}]]
            set group [string range $text $start [expr {$next < 0 ? "end" : $next}]]
            set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
            if {$start < 0 || ![regexp $pattern $group -> value]} {
                lappend failures "$corner: $clock $side insertion not found in the file"
                continue
            }
            dict set insertion $corner $clock $side $value
        }
        set counts {}
        foreach role {"Reg Clk to Q" setup hold} {
            lappend counts [expr {[dict exists $arcs "$clock $role"] ? [dict get $arcs "$clock $role"] : 0}]
        }
        if {[dict exists $insertion $corner $clock max]} {
            puts [format "%s %-8s insertion %.3f to %.3f ns, clock to output %3d, setup %3d, hold %3d" $corner $clock \
                [dict get $insertion $corner $clock min] [dict get $insertion $corner $clock max] {*}$counts]
        }
    }
}

# A session with both corners loaded would give the fast model the slow delays
foreach clock $clocks {
    if {![dict exists $insertion fast $clock max] || ![dict exists $insertion slow $clock max]} continue
    if {[dict get $insertion fast $clock max] >= [dict get $insertion slow $clock max]} {
        lappend failures "$clock: fast insertion is not below the slow one"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "models: $failure" }
    error "models: [llength $failures] faults"
}
puts "models: both corners read back, [dict size $ports] ports each"
