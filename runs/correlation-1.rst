correlation-1: global route estimate against extraction
=======================================================

In signoff-3 (commit c3cdb2f) the flow's report after global route gave core_clk
a setup slack of -0.508 ns at the slow corner, and sign-off gave -2.561 ns on the
routed layout. The worst path runs from ``u_rate_loop/slot[2]`` to
``u_rate_loop/s1_count[6]``. This record finds where the estimate parts from the
extraction and proposes wire parasitics for the flow that follow the extraction.

The cause is the capacitance of long nets on Metal5. The routing is not at fault,
because global and detailed route agree on the length and layers of every net on
the ten worst paths to within 1% in total, and none of them crosses an SRAM in
either. The platform's ``set_layer_rc`` gives Metal5 0.086 fF/um, and the
extraction gives 0.199 fF/um at the slow corner. About half of that is coupling
to neighbouring wires, and sign-off scales the rules' nominal capacitance by 1.12
at the slow corner, which the estimate does not do at all. The worst paths are
rate loop selects of 0.6 to 1.8 mm, 60% of their length on Metal5, driven by X1
cells. Their extracted load is 1.7 to 2.5 times the estimate, so their stage
delays double, and the repair after global route never saw them.

How the databases were read
---------------------------

We timed ``5_1_grt.odb`` of signoff-3 with the flow's own estimate (the platform's
``setRC.tcl``, then ``estimate_parasitics -global_routing``), and sign-off's flat
copy of ``6_final.odb`` with sign-off's slow extraction (``read_spef``). Both
sessions read ``constraints/func.sdc`` with ``::clock_tree_built`` set, and the
kit's slow Liberty for the cells and the SRAM. Each sign-off path was traced in
the global route session pin by pin with ``-rise_through`` and ``-fall_through``,
so both sides time the same arcs. Guide lengths come from ``route.guide`` (gcell
centre to centre), routed lengths from the DEF, and resistance and capacitance
from the two SPEF files, the estimate's written with ``-spef_file``.

Note that the kit's Liberty (revision 0.1.4) is not the platform copy that the
flow and sign-off read (0.1.3). It reads 0.06 ns worse than sign-off on the
routed layout (-2.622 ns against -2.561 ns) and 0.26 ns worse than the flow at
global route (-0.763 ns against -0.508 ns), and more endpoints fail. Every
comparison below uses the same Liberty on both sides.

The flow's own line at global route, and the tool's global route length of the
worst path's first net (total, pins, vias, then Metal1 to TopMetal2)::

    clock        period     setup        tns failing      hold        tns failing
    core_clk       7.52    -0.508      -1.41      12     0.100       0.00       0

    grt: net8766 1944 7 40 0 0 266.4 532.8 1144.8 0 0

Paths
-----

Slack and data path delay of sign-off's ten worst setup endpoints, in ns. "Flow
estimate" is global route as the flow sees it, "fitted" is the same database with
the wire parasitics proposed below, and "routed" is the extracted layout.

== ======================================== ======== ====== ====== ========= ==================
#  endpoint                                 flow     fitted routed signoff-3 data delay (ns)
                                            estimate               sign-off  flow/fitted/routed
== ======================================== ======== ====== ====== ========= ==================
1  u_rate_loop/s1_count[6]                  1.062    -1.539 -2.622 -2.561    5.79/8.38/9.48
2  u_rate_loop/rd_addr[40]                  0.179    -1.991 -2.366 -2.207    6.64/8.78/9.16
3  u_rate_loop/s1_count[7]                  1.455    -1.314 -2.188 -2.128    5.42/8.18/9.05
4  u_rate_loop/s1_count[5]                  1.390    -1.074 -1.605 -1.530    5.48/7.93/8.48
5  u_rate_loop/s1_count[1]                  1.596    -0.609 -1.387 -1.321    5.25/7.45/8.23
6  u_rate_loop/rd_addr[46]                  0.669    -0.605 -1.171 -1.008    6.17/7.42/7.94
7  u_rate_loop/rd_addr[44]                  0.691    -0.585 -1.095 -0.931    6.15/7.40/7.86
8  u_regs/g_gain[11].u_gate_low/u_cell/GATE 0.458    -0.784 -1.036 -0.870    4.77/5.87/6.12
9  u_regs/g_gain[2].u_gate_high/u_cell/GATE 0.347    -0.791 -0.858 -0.691    4.86/5.90/6.00
10 u_rate_loop/rd_addr[47]                  0.877    -0.377 -0.842 -0.678    5.95/7.18/7.63
== ======================================== ======== ====== ====== ========= ==================

Paths 1, 3, 4 and 5 start at ``slot[2]``, paths 2, 6, 7 and 10 at
``u_rate_loop/s1_rd[7]``, and paths 8 and 9 at the port ``axi_awaddr[3]``. The
flow's estimate puts the data path delay at 60 to 81% of the routed one, so every
one of these paths reads as met at global route. The stages of path 1 show where
the time goes:

============ ================ ========== ====== ====== ========= ====== ======
output pin   cell             delay (ns)               load (pF)
                              flow       fitted routed flow      fitted routed
============ ================ ========== ====== ====== ========= ====== ======
slot[2]/Q    sg13g2_sdfrbpq_1 1.315      1.837  1.952  0.231     0.355  0.387
_4632_/Y     sg13g2_inv_1     0.551      0.667  0.734  0.021     0.021  0.023
place18308/X sg13g2_buf_1     0.977      1.496  1.635  0.216     0.359  0.400
_8151_/Y     sg13g2_a221oi_1  1.759      2.865  3.458  0.084     0.140  0.177
wire30962/X  sg13g2_buf_4     0.706      0.890  1.015  0.069     0.067  0.058
wire30961/X  sg13g2_buf_4     0.308      0.398  0.420  0.071     0.143  0.175
_8155_/Y     sg13g2_a22oi_1   0.174      0.228  0.261  0.005     0.004  0.004
============ ================ ========== ====== ====== ========= ====== ======

The same stages in sign-off's own report (setup.rpt, slow corner)::

     6  385.9096    2.4210    1.9457    4.1639 ^ u_rate_loop/slot[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3   21.8567    0.5906    0.7180    4.8819 v u_rate_loop/_4632_/Y (sg13g2_inv_1)
     6  398.3404    2.0576    1.6306    6.5124 v u_rate_loop/place18308/X (sg13g2_buf_1)
     1  176.8746    3.4900    3.4508    9.9633 ^ u_rate_loop/_8151_/Y (sg13g2_a221oi_1)

Nets
----

The long nets of the worst paths, with guide against routed length in um, the
estimate's resistance against the extraction's in ohm, and wire capacitance in fF
at the slow corner. "Fitted" is the guide length times the per-layer values
proposed below. Short nets on the same paths agree within a few fF and are left
out.

==================== ============ ============ ============ ========= ====== ======== =========== =========
net                  driver       length (um)  Metal5 (um)  R (ohm)   C flow C fitted C extracted coupling
                                  guide/routed guide/routed est/extr  (fF)   (fF)     (fF)        (share)
==================== ============ ============ ============ ========= ====== ======== =========== =========
net8766              slot[2]/Q    1778/1799    1109/1106    1523/1674 212    334      370         208 (56%)
u_rate_loop/net18305 place18308/X 1771/1785    1267/1249    1425/1710 196    336      383         224 (58%)
u_rate_loop/_3760\_  _8151_/Y     698/715      504/512      651/596   79     134      173         118 (68%)
u_rate_loop/net30958 wire30961/X  713/722      641/645      518/560   67     139      171         118 (69%)
u_rate_loop/net19033 place19036/X 1699/1710    965/964      1568/1638 210    315      349         181 (52%)
u_rate_loop/_4215\_  _8752_/Y     1548/1547    1058/1047    1130/1283 173    292      339         201 (59%)
u_rate_loop/_0289\_  _8755_/Y     634/640      569/571      465/523   60     124      137         85 (62%)
u_regs/_0276\_       _1855_/Y     821/826      288/294      1049/884  119    147      159         76 (47%)
u_regs/_0044\_       _2013_/Y     295/301      295/297      243/293   26     59       64          33 (52%)
==================== ============ ============ ============ ========= ====== ======== =========== =========

Over all 60 nets of the ten paths, the guides hold 21,809 um and the routed wire
22,012 um (+0.9%), with Metal5 at 13,334 and 13,312 um. The estimate's resistance
is 10% under the extraction's and its capacitance 42% under (2,655 fF against
4,610 fF). Over the whole design the two capacitances nearly agree (544 pF
estimated, 553 pF extracted), because Metal2 and Metal3, which carry most wire,
are estimated 11% and 3% high. The error sits in the long Metal5 nets, and those are the
ones that set timing.

These nets are long because the rate loop's cells are spread over both bands and
the east region since its region was taken out of the flow. For example
``net8766`` reaches from x = 954 to 1,612 um and from y = 428 um (band B) to
826 um (band A), and it passes the SRAM rows east of x = 1,471 um.

Per-layer resistance and capacitance
------------------------------------

We fitted resistance and capacitance per um of each layer, and resistance per
via, by least squares over the 11,586 routed signal nets of 50 um or more
(clock nets left out), with routed lengths from the DEF and totals from sign-off's
slow SPEF. Resistance fits to 0.1%, and capacitance (coupling counted as grounded,
as the timer treats it) to a median of 11%. Nets with 95% or more of 100 um or
more on one layer give a check, shown as the median per um.

============ ======== =========== ========= =========== ================ ========= ================= ========
layer        R flow   R extracted flow/extr C slow flow C slow extracted flow/extr single-layer nets coupling
             (ohm/um) (ohm/um)              (fF/um)     (fF/um)                    C slow (count)    share
============ ======== =========== ========= =========== ================ ========= ================= ========
Metal2       2.535    0.437       5.8       0.169       0.153            1.11      0.141 (26)        15%
Metal3       1.543    0.441       3.5       0.183       0.178            1.03      0.165 (163)       36%
Metal4       0.631    0.437       1.4       0.166       0.166            1.00      0.128 (122)       10%
Metal5       0.684    0.441       1.6       0.086       0.199            0.43      0.167 (243)       46%
Via1 to Via4 2 a cut  20 a cut    0.1
============ ======== =========== ========= =========== ================ ========= ================= ========

The extraction rules give every routing layer the same 0.44 ohm/um, so the
platform's resistance is 40 to 480% high per um and its via resistance 90% low.
On the long paths the two nearly cancel, and over the design the estimate's total
resistance is 23% under the extraction's. Capacitance is close on Metal2 to
Metal4, and on Metal5 the platform's value is 57% under. Sign-off records the
corner scale in its parasitics check::

    IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

and writes it as ``*C_UNIT 1.12 PF`` in the slow SPEF. Without the scale, the
extracted Metal5 is still 0.178 fF/um nominal, twice the platform's figure.

SRAM rows
---------

Metal1 and Metal3 are one obstruction over each SRAM, and Metal2 carries 2,380
obstruction rectangles. On Metal4 the macro's supply stripes block 47% of the
width over the full height, and cross bars at y = 47 to 53 um leave only 30% of the width open from edge to
edge. Our Metal5 supply stripes cover 69 of the 137 um height over each SRAM.
The global router sees this, and its resource report shows the derating:

::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal4     Vertical       617325        496718          19.54%
    Metal5     Horizontal     738403        605606          17.98%

No guide box spans an SRAM from edge to edge on Metal2 or Metal4, and the routed
layout has no Metal4 over an SRAM and 76 um of Metal5 (one net). On the 60 path
nets the guides put 10 um inside SRAM outlines (gcells on their edges), and the
routed wire none. Nets that had to cross the SRAM rows were planned round them
already at global route, so blockages would change nothing here.

Correction
----------

We propose that the flow read its own wire parasitics, fitted above, in place of
the platform's. In ``flow/config.mk``::

    export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

and ``flow/layer_rc.tcl`` (Liberty units, kohm and pF per um)::

    # Wire parasitics for the flow's estimates, fitted to the sign-off extraction

    # Resistance is the same at every corner. Capacitance counts coupling as grounded and
    # carries the extraction's corner scale (1.12 slow, 0.88 fast), because the estimate
    # has no neighbours to couple to. Metal5 takes the most: long nets run there in bundles.
    foreach {corner scale} {slow 1.0 fast 0.7857} {
        set_layer_rc -corner $corner -layer Metal1 -resistance 4.4E-04 -capacitance [expr {1.53E-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal2 -resistance 4.4E-04 -capacitance [expr {1.53E-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal3 -resistance 4.4E-04 -capacitance [expr {1.78E-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal4 -resistance 4.4E-04 -capacitance [expr {1.66E-04 * $scale}]
        set_layer_rc -corner $corner -layer Metal5 -resistance 4.4E-04 -capacitance [expr {1.99E-04 * $scale}]
        set_wire_rc -corner $corner -signal -resistance 4.4E-04 -capacitance [expr {1.75E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.8E-04 -capacitance [expr {1.72E-04 * $scale}]

        # The extraction takes 20 ohm a cut
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance 2.0E-02
        }
        set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
        set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03
    }

Metal1 takes Metal2's figures because it carries no routed wire in this block.
The ``set_wire_rc`` lines serve the placement estimate and are the length-weighted
mean of the signal layers and, for the clock, the mean over the 1,083 routed clock
nets (0.28 ohm/um, since the tree's wide wires are on Metal4 and Metal5). The
file replaces the platform's in every stage that loads a design. Detailed
placement reads the platform's file again, which only affects its own report.

We checked the file on signoff-3's global route database, with the slow and fast
corners defined as in the flow:

============================================= ============= ========= ======
                                              flow estimate fitted    routed
============================================= ============= ========= ======
WNS (ns)                                      -0.763        -2.358    -2.622
TNS (ns)                                      -45.10        -91.10    -46.64
failing endpoints                             367           477       155
routed failures that fail here too            49            140       155
slack above routed on routed failures, median +0.75         -0.01
slack above routed on routed failures, worst  +3.62         +1.08
data delay of the ten worst paths             60 to 81%     88 to 98% 100%
capacitance misses (slow)                     0             37        49
slew misses (slow)                            0             13        42
============================================= ============= ========= ======

With the fitted values the data path delay of the ten worst paths is within 2 to
12% of the routed one, and WNS within about 10%. The long Metal5 nets of these paths
still read 13% under the extraction (4,075 fF against 4,610 fF), because they run
in bundles with more coupling than the average Metal5 net. The flow's
``CAP_MARGIN`` of 20% is larger than that remainder. Elsewhere the fitted
estimate reads pessimistic. Over the endpoints within 1 ns of failing its slack
is 0.25 ns under the routed one (median). Two such endpoints in the crossbar and
the Farrow were traced. Their paths are adder chains of short nets, whose loads the
estimate puts mostly 10 to 20% high, so the data path delay comes out 13 to 14%
long. We did not find why. The flow's estimate has the same pessimism
there (0.73 ns on ``u_xbar/g_composite[2].sum_q[31]``), so it is not new.

A different layer assignment was considered and not proposed. Metal3, the other
horizontal layer, is only 11% lower in capacitance per um than Metal5 and is 49%
used already. The rate loop's 1.7 mm selects need buffering, and the repair
after global route can only place it once it sees their real load.

Not checked
-----------

- The flow was not run with the proposed file, so the repair it leads to, the
  routed result and sign-off with it are not known yet.
- The fast corner and hold were not compared. The fast scale (0.88 of nominal)
  is taken from sign-off's note and not measured.
- The ``set_wire_rc`` values for placement and the tree were not compared with a
  placement-stage estimate.
- TopVia1 and TopVia2 take sign-off's cut resistances without a fit, as no
  signal wire reaches TopMetal1.
- The remaining 0.06 to 0.26 ns between our readings and the flow's and
  sign-off's own come from the Liberty revision as far as we checked (equal
  required times, and arrival differing over many stages), and were not chased
  further.
