# Abstract and timing model of the final block, one corner per session
#
# openroad -exit flow/views.tcl with VIEW_CORNER (slow or fast) and VIEW_DIR.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set results build/flow-route/results/ihp-sg13g2/vyborg_crx/base
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libs $corner]} { error "VIEW_CORNER must be slow or fast" }

foreach lib [dict get $libs $corner] {
    if {![file exists $lib]} { error "$lib does not exist" }
    read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Timing model of the functional mode
write_timing_model -library_name vyborg_crx_$corner $out/vyborg_crx_$corner.lib

# Abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/vyborg_crx.lef
}
