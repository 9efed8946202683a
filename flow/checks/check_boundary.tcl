# Read-back check of the final netlist and one mode's boundary constraints

set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/vyborg_crx.v
link_design vyborg_crx

# A name that matches nothing is only a warning in the reader
sta::redirect_string_begin
read_sdc $out/vyborg_crx_$mode.sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -nocase {warning|error} $messages]} { error "$mode: the boundary constraints do not read cleanly" }

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs [llength [all_inputs]]
set outputs [llength [all_outputs]]
puts "$mode: boundary read back on the final netlist, clocks $clocks, $inputs inputs and $outputs outputs"
