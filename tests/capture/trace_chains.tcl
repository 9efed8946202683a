# Scan chain order traced from a database or netlist: CAPTURE_DESIGN=FILE CAPTURE_CHAINS=FILE openroad -exit trace_chains.tcl
if {[string match *.odb $::env(CAPTURE_DESIGN)]} {
    read_db $::env(CAPTURE_DESIGN)
} else {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_verilog $::env(CAPTURE_DESIGN)
    link_design vyborg_crx
}
set block [ord::get_db_block]

proc fail {message} {
    puts "TRACE FAIL: $message"
    exit 1
}

# Buffers pass the value, inverters flip it. Anything else on a chain link is
# a fault of the stitching, so the walk stops there.
proc link_cell {master} {
    if {[regexp {^sg13g2_(buf|clkbuf|dlygate4sd[123])_} $master]} {
        return 0
    }
    if {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
        return 1
    }
    return -1
}

# Every SCD pin and scan_out port reached from a net through buffers and
# inverters, each with its inversion parity
proc scan_targets {net parity} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst $parity]
            continue
        }
        set flip [link_cell $master]
        if {$flip < 0} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_targets [$output getNet] [expr {$parity ^ $flip}]]
            }
        }
    }
    return $found
}

# Driver of SCE back to the scan_en port
proc enable_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[link_cell [[$inst getMaster] getName]] == 0} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        set net $next
    }
    return 0
}

# Lines of the chain file: "flop CHAIN POSITION INSTANCE MASTER INVERTED Q_NET",
# where INVERTED is the parity of the link into this SCD, "out CHAIN LENGTH
# INVERTED" for the link to scan_out, "scan_flops COUNT" and
# "other_sequential INSTANCE MASTER"
set out [open $::env(CAPTURE_CHAINS) w]

# Scan flops and any other sequential cell
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
        set sce [$inst findITerm SCE]
        if {[$sce getNet] eq "NULL" || ![enable_source [$sce getNet]]} {
            fail "[$inst getName] SCE is not driven from scan_en"
        }
    } elseif {[regexp {^sg13g2_(df|dl[hl]|sdl)} [$master getName]]} {
        puts $out "other_sequential [$inst getName] [$master getName]"
    }
}
puts $out "scan_flops $scan_flops"

# Walk each chain from its port
set seen [dict create]
for {set chain 0} {$chain < 10} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] has no net"
    }
    set targets [scan_targets [$bterm getNet] 0]
    set position 0
    while {1} {
        if {[llength $targets] != 1} {
            fail "chain $chain position $position: [llength $targets] scan targets ([join [lmap target $targets {lindex $target 1}] {, }])"
        }
        lassign [lindex $targets 0] kind target parity
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $target"
            }
            puts $out "out $chain $position $parity"
            break
        }
        set name [$target getName]
        if {[dict exists $seen $name]} {
            fail "chain $chain position $position: $name is already on chain [dict get $seen $name]"
        }
        dict set seen $name $chain
        set q_net [$target findITerm Q]
        set q_net [expr {$q_net ne "NULL" && [$q_net getNet] ne "NULL" ? [[$q_net getNet] getName] : "-"}]
        puts $out "flop $chain $position $name [[$target getMaster] getName] $parity $q_net"
        incr position

        # The chain leaves through Q, or through Q_N with one more inversion
        set targets {}
        foreach pin {Q Q_N} flip {0 1} {
            set iterm [$target findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend targets {*}[scan_targets [$iterm getNet] $flip]
            }
        }
    }
}
close $out
if {[info exists ::env(CAPTURE_NETLIST)]} {
    write_verilog $::env(CAPTURE_NETLIST)
}
puts "TRACE DONE: [dict size $seen] of $scan_flops scan flops on chains"
