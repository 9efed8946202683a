eco-1: the first ECO round on a routed layout
=============================================

The ECO stage (``make eco``, flow/eco.tcl) repairs the final layout on the
parasitics that sign-off sees: one extraction with the kit's rules, scaled to
1.12 at the slow corner and 0.88 at the fast one as the sign-off extraction is.
Its first run took signoff-4's final layout (commit af39b90) on 6 threads, in
a version without the clock pin slew and SRAM output steps, and with the setup
repair limited to cells of the same footprint.

Its figures before any change agree with the sign-off command's on the same
layout: setup -0.046 ns against -0.048 ns, and hold +0.079 ns in both.

.. code-block:: text

   step           mode   corner     setup       tns   fail      hold       tns   fail   slew    cap fanout
   before         func   slow     -0.046    -0.111      4     0.474     0.000      0      0      0      7
   before         func   fast      2.964     0.000      0     0.079     0.000      0      0      0      7
   round func: 37 nets rerouted, 0 router violations, load 242 s, repair 48 s, placement 3 s, global_route 5 s, detailed_route 1145 s, antennas 1089 s, fill 6 s
   round shift: hold met at 0.080 ns, no change
   after          func   slow     -0.010    -0.010      1     0.475     0.000      0      0      0      1
   after          func   fast      2.965     0.000      0     0.080     0.000      0      0      0      1
   after          shift  slow     16.367     0.000      0     0.475     0.000      0      0      0      1
   after          shift  fast     20.395     0.000      0     0.080     0.000      0      0      0      1

The incremental route worked: 37 nets lost their wires and were routed again
with no violation. The router's first attempt after an incremental global
route in an earlier version had stopped on nets with wire extension points
(DRT-1010), and clearing every wire had made it route the whole block again.
Destroying only the wires of nets whose pins changed or moved avoids both.
The antenna check after the route took as long as the route, because each
repair round runs the detailed router again.

Setup ended 10 ps short, because the repair could only swap cells of the same
footprint. The stage now lets the setup repair resize freely, and the detailed
placement moves only new and resized cells. The fanout figure counts antenna
diodes, which the sign-off command does not. Neither signoff-4's 30 clock pins
over the slew limit nor an SRAM output over its load limit are repaired by
repair_design, which leaves clock nets and macro pins alone, so the stage has
two steps of its own for them (flow/eco_clock_slew.tcl,
flow/eco_macro_outputs.tcl), added after this run.
