# Good input for the scan capture check: BAD_SOURCE=ODB BAD_ODB=ODB openroad -exit tests/cases/capture_inverted_links.tcl
# Inverters go on the scan_in link of chain 9 and on the scan_out link of
# chain 8. The check must still pass, since it traces the inversions.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]

proc invert_pin {block master iterm tag} {
    set old_net [$iterm getNet]
    set new_net [odb::dbNet_create $block ${tag}_net]
    set inverter [odb::dbInst_create $block $master $tag]
    $iterm disconnect
    $iterm connect $new_net
    [$inverter findITerm A] connect $old_net
    [$inverter findITerm Y] connect $new_net
}

set first [$block findInst {u_reset_ctrl/u_reset_sync_watch_air/stage1$_DFF_PN0_}]
invert_pin $block $inverter_master [$first findITerm SCD] capture_inverted_in_9
set port [$block findBTerm {scan_out[8]}]
set port_net [$port getNet]
set inner_net [odb::dbNet_create $block capture_inverted_out_8_net]
set inverter [odb::dbInst_create $block $inverter_master capture_inverted_out_8]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
$driver disconnect
$driver connect $inner_net
[$inverter findITerm A] connect $inner_net
[$inverter findITerm Y] connect $port_net
puts "inverted the scan_in link of chain 9 and the scan_out link of chain 8"
write_db $::env(BAD_ODB)
