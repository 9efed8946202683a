# Wire parasitics of the flow's estimates, fitted to the extraction

# The kit's platform values gave Metal5 less than half of its extracted
# capacitance, and long rate-loop nets on Metal5 read 1 to 3 ns faster at global
# route than after routing (runs/correlation-1.rst). These are least-squares fits
# to signoff-3's slow-corner extraction. Capacitance counts coupling as grounded
# and carries the extraction's corner scale (1.12 slow, 0.88 fast), and
# resistance is the same at every corner. A session with one corner (the clock
# check) takes the slow values.
proc layer_rc {args} {
    set scale [dict get {slow 1.0 fast 0.7857 {} 1.0} [lindex $args 1]]
    set_layer_rc {*}$args -layer Metal1 -resistance 4.4E-04 -capacitance [expr {1.53E-04 * $scale}]
    set_layer_rc {*}$args -layer Metal2 -resistance 4.4E-04 -capacitance [expr {1.53E-04 * $scale}]
    set_layer_rc {*}$args -layer Metal3 -resistance 4.4E-04 -capacitance [expr {1.78E-04 * $scale}]
    set_layer_rc {*}$args -layer Metal4 -resistance 4.4E-04 -capacitance [expr {1.66E-04 * $scale}]
    set_layer_rc {*}$args -layer Metal5 -resistance 4.4E-04 -capacitance [expr {1.99E-04 * $scale}]
    set_wire_rc {*}$args -signal -resistance 4.4E-04 -capacitance [expr {1.75E-04 * $scale}]
    set_wire_rc {*}$args -clock -resistance 2.8E-04 -capacitance [expr {1.72E-04 * $scale}]

    # The extraction takes 20 ohm a cut
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc {*}$args -via $via -resistance 2.0E-02
    }
    set_layer_rc {*}$args -via TopVia1 -resistance 4.0E-03
    set_layer_rc {*}$args -via TopVia2 -resistance 2.2E-03
}

if {[sta::multi_scene]} {
    layer_rc -corner slow
    layer_rc -corner fast
} else {
    layer_rc
}
