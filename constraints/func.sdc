# vyborg_crx functional mode

# Clocks
create_clock -name core_clk -period 7.52 [get_ports core_clk]
create_clock -name cfg_clk -period 15.04 [get_ports cfg_clk]
create_clock -name fha_clk -period 8.14 [get_ports fha_clk]
create_clock -name fhb_clk -period 8.14 [get_ports fhb_clk]
create_clock -name air_clk -period 16.28 [get_ports air_clk]

# Test controls
# test_mode and scan_en are tied low by the chip in functional operation,
# so the clock muxes pass the functional clocks and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Margins, port drive and load
source constraints/common.tcl

# core_clk and cfg_clk pins
# The chip top brings both clocks from one source with rising edges aligned, and
# either pin may see its edge up to 0.3 ns before the other. Paths between the
# two clocks carry that tolerance on top of their own uncertainty, for setup and
# for hold, so the block is timed for any pin skew within it.
set pin_tolerance 0.3
foreach {launch capture} {cfg_clk core_clk core_clk cfg_clk} {
    set period [get_property [get_clocks $capture] period]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -setup [format %.4f [expr {0.03 * $period + $pin_tolerance}]]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -hold [format %.4f [expr {0.05 + $pin_tolerance}]]
}

# Fronthaul link A on fha_clk
set fha_inputs [get_ports {fha_data[*] fha_sid[*] fha_valid fha_strobe}]
set_input_delay -max 3.7 {*}[at_mean_arrival fha_clk] $fha_inputs
set_input_delay -min 0.3 {*}[at_mean_arrival fha_clk] $fha_inputs

# Fronthaul link B on fhb_clk
set fhb_inputs [get_ports {fhb_data[*] fhb_sid[*] fhb_valid fhb_strobe}]
set_input_delay -max 3.7 {*}[at_mean_arrival fhb_clk] $fhb_inputs
set_input_delay -min 0.3 {*}[at_mean_arrival fhb_clk] $fhb_inputs

# Composite TDM output on air_clk
set tdm_outputs [get_ports {tdm_data[*] tdm_sid[*] tdm_valid tdm_frame}]
set_output_delay -max 8.1 {*}[at_mean_arrival air_clk] $tdm_outputs
set_output_delay -min -0.5 {*}[at_mean_arrival air_clk] $tdm_outputs

# AXI4-Lite on cfg_clk
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
    axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
    axi_rresp[*] axi_rvalid}]
set_input_delay -max 8.3 {*}[at_mean_arrival cfg_clk] $axi_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival cfg_clk] $axi_inputs
set_output_delay -max 8.3 {*}[at_mean_arrival cfg_clk] $axi_outputs
set_output_delay -min 0.0 {*}[at_mean_arrival cfg_clk] $axi_outputs

# Scan ports
# The chip holds the scan ports static in functional operation. Each is still
# timed on its chain's clock with the tester's share of shift mode (40% of the
# period each way), so the flow buffers them and repairs hold on the chain ends.
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk fha_clk fhb_clk air_clk}
for {set chain 0} {$chain < 10} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    set budget [format %.3f [expr {0.4 * [get_property [get_clocks $clock] period]}]]
    set_input_delay -max $budget {*}[at_mean_arrival $clock] [get_ports "scan_in\[$chain\]"]
    set_input_delay -min 0.0 {*}[at_mean_arrival $clock] [get_ports "scan_in\[$chain\]"]
    set_output_delay -max $budget {*}[at_mean_arrival $clock] [get_ports "scan_out\[$chain\]"]
    set_output_delay -min 0.0 {*}[at_mean_arrival $clock] [get_ports "scan_out\[$chain\]"]
}

# Chip reset
# rst_n is asynchronous and reaches only the reset synchronizers, which retime its release.
# One core cycle bounds its wiring to them.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports rst_n]
# Removal is not checked against an asynchronous source, because the synchronizers retime the release.
set_false_path -hold -from [get_ports rst_n]

# Link write pointers and monitor toggles into core_clk
# Gray pointers and toggles through crx_sync. The bound keeps the skew between pointer bits under one core cycle.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks fha_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks, so the bound above is the only check.
set_false_path -hold -from [get_clocks fha_clk] -to [get_clocks core_clk]
# Link B's Gray pointers and toggles, bounded by one core cycle.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks fhb_clk] -to [get_clocks core_clk]
# No hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks fhb_clk] -to [get_clocks core_clk]

# Link resets from the clock monitors
# A monitor asserts a link reset asynchronously from core_clk, and a crx_reset_sync releases it on the link clock.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fha_clk]
# Asynchronous assertion only, so there is no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fha_clk]
# Link B's reset assertion from its monitor, bounded by one core cycle.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fhb_clk]
# Asynchronous assertion only, so there is no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fhb_clk]

# Route enables and stream IDs into the link domains
# Enables cross through crx_sync. Stream IDs are held while the synchronized enable can load them.
# The bound is one link cycle so that an ID is settled before the enable that qualifies it.
set_max_delay 8.14 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks fha_clk]
# Asynchronous clocks, checked by the bound above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks fha_clk]
# Link B's enables and stream IDs, bounded by one link cycle.
set_max_delay 8.14 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks fhb_clk]
# Asynchronous clocks, checked by the bound above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks fhb_clk]

# Tick toggle and air monitor toggle into core_clk
# Both toggles pass crx_sync, bounded by one core cycle.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks air_clk] -to [get_clocks core_clk]
# Asynchronous clocks, checked by the bound above.
set_false_path -hold -from [get_clocks air_clk] -to [get_clocks core_clk]

# Output FIFO write pointer, frame words and air hold into air_clk
# The Gray write pointer passes crx_sync, and the air hold asserts the air reset.
# A frame and the pointer that announces it are written at the same core_clk edge.
# The air side takes a frame only at a pop behind the two-flop synchronizer, two
# air_clk edges or more after the pointer reached its first stage, and one core
# cycle bounds every frame bit well inside that.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks air_clk]
# Asynchronous clocks, checked by the bound above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks air_clk]
