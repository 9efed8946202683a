# Bad input for the scan capture check: BAD_SOURCE=ODB BAD_ODB=ODB openroad -exit tests/cases/capture_bad_logic.tcl
# An inverter is put in front of the D pin of one crossbar gain flop, so the
# netlist captures the inverse of what the RTL does.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set victim [$block findInst {u_xbar/g_composite\[0\].gain\[7\]$_DFF_P_}]
if {$victim eq "NULL"} {
    puts "no crossbar gain flop found"
    exit 1
}
set d [$victim findITerm D]
set old_net [$d getNet]
set new_net [odb::dbNet_create $block capture_bad_d]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] capture_bad_inverter]
$d disconnect
$d connect $new_net
[$inverter findITerm A] connect $old_net
[$inverter findITerm Y] connect $new_net
puts "inverted the D input of [$victim getName]"
write_db $::env(BAD_ODB)
