# vyborg_crx scan capture mode

# Clocks
# Every domain's clock mux selects scan_clk, so it is the only clock. Between
# two shifts the tester gives one scan_clk pulse to all five trees at once, so
# every functional path is timed on it, the paths between domains included.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Test controls
# The tester holds test_mode high and scan_en low for the capture pulse, so
# the flops take their functional D inputs and the clock gates follow their
# functional enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Resets
# test_mode holds every domain's reset off after its synchronizer, so the reset
# pins of the functional flops are constant and have no recovery or removal
# check in this mode. The synchronizers and the core reset replicas still take
# rst_n and each other's outputs, and those checks are timed on scan_clk below.

# Margins, port drive and load
source constraints/common.tcl

# Tester budget on every port
set capture_inputs [all_inputs -no_clocks]
set_input_delay -max 16.0 {*}[at_mean_arrival scan_clk] $capture_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival scan_clk] $capture_inputs
set_output_delay -max 16.0 {*}[at_mean_arrival scan_clk] [all_outputs]
set_output_delay -min 0.0 {*}[at_mean_arrival scan_clk] [all_outputs]
