# vyborg_crx scan shift mode

# Clocks
# Every domain's clock mux selects scan_clk, so it is the only clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Test controls
# The tester holds test_mode and scan_en high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Margins, port drive and load
source constraints/common.tcl

# Tester budget on every port
set shift_inputs [all_inputs -no_clocks]
set_input_delay -max 16.0 {*}[at_mean_arrival scan_clk] $shift_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival scan_clk] $shift_inputs
set_output_delay -max 16.0 {*}[at_mean_arrival scan_clk] [all_outputs]
set_output_delay -min 0.0 {*}[at_mean_arrival scan_clk] [all_outputs]
