# Parasitics and timing model of the final block at one corner

set corner $::env(VIEWS_CORNER)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libs $corner]} { error "VIEWS_CORNER must be slow or fast" }
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $results/6_final.odb

# Parasitics
# The kit's extraction rules are nominal only. Capacitance is scaled to the
# corner by the spread that the sign-off extraction uses (1.12 slow, 0.88 fast),
# and resistance stays nominal.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $out/vyborg_crx_$corner.spef
read_spef $out/vyborg_crx_$corner.spef

# Drivers without a load (unread inputs, dummy clock loads, unused SRAM outputs)
# have no wire to annotate, and every other one must be.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -of_objects $driver] : [get_nets $name]}]
    if {$net ni {"" NULL}} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { error "$name drives [llength $loads] loads without parasitics" }
    }
    incr unloaded
}
puts "$corner: parasitics on every loaded net, $unloaded drivers without a load"

# Constraints without port drivers
# write_timing_model counts a clock port's driving cell into every arc, and a data
# port's into its setup and hold, and the chip top adds its own drivers again. The
# model is therefore written from a copy of the constraints without set_driving_cell.
set copy $out/work/constraints_$corner
file mkdir $copy
foreach path [glob constraints/*.sdc constraints/*.tcl] {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
    regsub -all {source constraints/} $text "source $copy/" text
    if {[string match *set_driving_cell* $text]} { error "$path: set_driving_cell left in the copy" }
    set file [open $copy/[file tail $path] w]
    puts -nonewline $file $text
    close $file
}

# The model writer sets its own port delays, so the budgets are read before the
# tree's mean arrival is known (plain -clock), which saves a full search for
# every port group, and the clocks are propagated here instead.
read_sdc $copy/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name vyborg_crx_$corner $out/work/vyborg_crx_$corner.lib

# Title line, and timing groups in a fixed order
# The model writer lists a pin's checks against several clocks in an order that
# changes from run to run (rst_n's checks against each domain), so each pin's
# timing groups are sorted, and a rebuilt model equals the committed one.
set file [open $out/work/vyborg_crx_$corner.lib]
set text [read $file]
close $file
set lines {}
set groups {}
set group ""
foreach line [split $text \n] {
    if {$group ne ""} {
        append group \n $line
        if {$line eq "      \}"} {
            lappend groups $group
            set group ""
        }
        continue
    }
    if {$line eq "      timing() \{"} {
        set group $line
        continue
    }
    if {[llength $groups]} {
        lappend lines {*}[lsort $groups]
        set groups {}
    }
    lappend lines $line
}
set text [join $lines \n]
set file [open $out/vyborg_crx_$corner.lib w]
puts -nonewline $file "/* vyborg_crx timing model, $corner corner, functional mode, written by make views */\n$text"
close $file
