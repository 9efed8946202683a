# Bad input for the floorplan check: BAD_ODB=FILE openroad -exit tests/cases/bad_chain.tcl
# Bad input for the chain check: one fha_clk flop's SCD is moved onto the Q net
# of a link-B receiver flop, so chain 7 crosses into fhb_clk's tree.
read_db build/flow-route/results/ihp-sg13g2/vyborg_crx/base/3_3_place_gp.odb
set block [ord::get_db_block]
set victim ""
set donor ""
foreach inst [$block getInsts] {
    if {$victim eq "" && [string match u_fh_rx_a/port_data* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} { set victim $inst }
    if {$donor eq "" && [string match u_fh_rx_b/port_data* [$inst getName]] && [$inst findITerm Q] ne "NULL"} { set donor $inst }
}
set scd [$victim findITerm SCD]
$scd disconnect
$scd connect [[$donor findITerm Q] getNet]
puts "moved SCD of [$victim getName] onto the Q of [$donor getName]"
write_db $::env(BAD_ODB)
