# Boundary constraints of one mode for the chip top

set mode $::env(VIEWS_MODE)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/6_final.odb

# Read before the tree's arrivals are known, so every budget counts from its clock alone
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $out/work/${mode}_flat.sdc

set file [open $out/work/${mode}_flat.sdc]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text " " text

# Clocks, case analysis, port budgets, drive and load are kept, and exceptions
# only where they name ports alone. Crossings between the block's clocks, derates
# and propagation stay inside the block, since the timing model has no internal
# paths and the chip top sets its own. Any other command stops the build, so that
# a new kind of constraint is sorted explicitly.
set kept {}
foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command eq "" || [string index $command 0] eq "#" || $command eq "current_design"} continue
    if {[regexp {get_pins|get_cells|get_nets|-reference_pin} $line]} {
        error "$mode: a constraint on the block's inside: $line"
    }
    switch -- $command {
        create_clock - set_clock_uncertainty - set_case_analysis - set_input_delay - set_output_delay -
        set_driving_cell - set_load {
            lappend kept $line
        }
        set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
            if {![string match *get_clocks* $line]} { lappend kept $line }
        }
        set_timing_derate - set_propagated_clock {
        }
        default {
            error "$mode: $command is not sorted for the boundary"
        }
    }
}

set file [open $out/vyborg_crx_$mode.sdc w]
puts $file "# vyborg_crx boundary constraints, $mode mode, written by make views"
puts $file "# Budgets count from the clock edge at the block's registers. The timing models give each clock's insertion delay."
puts $file "current_design vyborg_crx"
puts $file [join $kept \n]
close $file
puts "$mode: [llength $kept] boundary constraints"
