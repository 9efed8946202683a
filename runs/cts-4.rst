cts-4: the tree of the first full pass
======================================

cts-4 is the tree stage of commit cb1fc08's flow (RTL of c003436, 8 threads,
build/flow-route) on the stitched placement of cts-3: the link and air reset
sources spread 4 um apart at their domain's centroid, repeaters every 200 um,
setup repaired to 0.3 ns of margin, then the shift-mode hold repair.

Every flop and SRAM clock pin was on a tree (the new check in
``flow/cts_repair.tcl`` passed), and the scan flush passed on the database:

.. code-block:: text

   SCAN FLUSH PASS: 10 chains, 1010 shifts
   netlist build/scan-cts/scan_netlist.v, build 9 s, simulation 76 s

Trees
-----

From ``4_cts_timing.rpt`` (slow corner, placement parasitics):

.. code-block:: text

   clock       sinks  earliest      mean insertion      skew
   core_clk     5296     2.400     2.643     2.899     0.500
   cfg_clk       728     2.583     2.627     2.693     0.110
   fha_clk       206     1.436     1.567     1.634     0.197
   fhb_clk       206     1.730     1.912     1.996     0.266
   air_clk       152     1.283     1.358     1.424     0.142

cfg_clk took 13 buffers after its mux to meet core_clk's mean arrival. With
all 206 sinks on their trees, fhb_clk's skew is 0.266 ns, against 0.616 ns in
cts-2, so moving its reset sources worked. core_clk's insertion is 0.2 ns over
its limit. Its tree has twelve buf_16 levels after the mux, and its mux stands
in the middle of the die, 550 um from the pin, so the mux output is already
0.76 ns late:

.. code-block:: text

        0.245    0.245 ^ core_clk (in)
        0.510    0.755 ^ u_reset_ctrl/u_clock_mux_core/u_cell/X (sg13g2_mux2_2)
        0.234    0.989 ^ delaybuf_58_core_clk/X (sg13g2_buf_16)
        ...
        0.133    2.732 ^ clkbuf_leaf_45_clk_core_regs/X (sg13g2_buf_16)

On the same placement, cts-3 with 400 um between repeaters gave 2.747 ns. A
trial in a scratch worktree that also moved every clock mux next to its pin
gave the same core_clk figures as cts-3 to the picosecond, so the mux's place
is not what sets them. Neither reaches 2.7 ns.

Timing
------

.. code-block:: text

   clock        period     setup        tns failing      hold        tns failing
   core_clk       7.52     0.109       0.00       0     0.098       0.00       0
   cfg_clk       15.04     0.487       0.00       0     0.102       0.00       0
   fha_clk        8.14     2.309       0.00       0     0.102       0.00       0
   fhb_clk        8.14     2.280       0.00       0     0.105       0.00       0
   air_clk       16.28     5.303       0.00       0     0.102       0.00       0

The setup repair stopped at +0.109 ns, short of its 0.3 ns margin. The
shift-mode hold step found -0.518 ns and ended at +0.100 ns.

Reset release (pins, recovery at slow, removal at fast, earliest and latest
release, spread):

.. code-block:: text

   domain core_clk     1560     4.240     0.608     4.903     5.293    0.390
   domain fhb_clk       131     4.899     0.820     4.317     4.548    0.231
   domain fha_clk       131     5.558     0.616     3.286     3.548    0.262
   domain cfg_clk       698    12.274     0.599     4.437     4.589    0.152
   domain air_clk        51    13.885     0.435     2.776     2.947    0.171

Not checked here: extracted parasitics, the clock pins' slew.
