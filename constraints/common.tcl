# Port electrical settings and margins common to both modes

# Uncertainty
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [format %.4f [expr {0.03 * $period}]] $clock
    set_clock_uncertainty -hold 0.05 $clock
}

# Once the tree is built every clock is timed with its real latency
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
