grt-2: global route of the first full pass
==========================================

``make grt`` (8 threads, build/flow-route, commit cb1fc08, RTL of c003436) on
the cts-4 database. Clock nets were routed on Metal4 and Metal5 only
(``set_routing_layers -clock Metal4-Metal5`` in ``flow/grt_layers.tcl``), signals
on Metal2 to Metal5 with the derating of grt-1.

A first attempt with antenna repair at this stage was stopped after 55
minutes. Its first round of ``repair_antennas`` found 102 violations and put in
79 jumpers, and had spent 27 minutes on one thread in
``grt::RepairAntennas::checkAntennaViolations`` (read with gdb on the running
process) before it started the second of five rounds. The stage now leaves the
antenna repair to the detailed route, and took 14 min 44 s.

Congestion
----------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          202582         89059           43.96%             0 /  0 /  0
   Metal3          352261        161437           45.83%             0 /  0 /  0
   Metal4          496718         53186           10.71%             0 /  0 /  0
   Metal5          605606         95638           15.79%             0 /  0 /  0
   Total          1657167        399320           24.10%             0 /  0 /  0

No overflow. Total wire length 3,842,164 um, 14% more than grt-1, which had no
scan chains yet (the chains' links add about 150,000 um between flop centres).
The rest of the difference was not broken down.

Timing
------

With global-route parasitics the repair found 194 setup misses (worst
-2.254 ns), added 149 buffers and stopped at -1.673 ns with 4 endpoints
(``RSZ-0062 Unable to repair all setup violations``). Hold needed 2 more
buffers. From ``5_1_grt_timing.rpt`` after the stage:

.. code-block:: text

   clock        period     setup        tns failing      hold        tns failing
   core_clk       7.52    -1.867      -4.76       9     0.004       0.00       0
   cfg_clk       15.04     0.162       0.00       0     0.113       0.00       0
   fha_clk        8.14     2.629       0.00       0     0.106       0.00       0
   fhb_clk        8.14     1.717       0.00       0     0.107       0.00       0
   air_clk       16.28     5.401       0.00       0     0.155       0.00       0

Every failing endpoint is in the rate loop (``rd_addr[40]``, ``s2_error[23]``,
``s2_error[24]`` and others). The worst path is the phase accumulator's add,
which is on time at 7.65 ns, followed by two small gates that drive long wires
to the read address register of route 5:

.. code-block:: text

     2    0.180    0.060    0.221    7.652 v u_rate_loop/place16209/X (sg13g2_buf_16)
     1    0.162    0.528    0.607    8.259 ^ u_rate_loop/_8752_/Y (sg13g2_nand2_2)
     1    0.185    2.498    2.264   10.524 v u_rate_loop/_8755_/Y (sg13g2_nand3_1)
                   2.507    0.128   10.652 v u_rate_loop/rd_addr[40]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

After the tree the same nand3_1 drove 0.067 pF, so the route found a path about
three times the placement's estimate for this net, and the repair did not
buffer it. The cause of the detour was not examined.

Clock trees
-----------

.. code-block:: text

   clock       sinks  earliest      mean insertion      skew
   core_clk     5296     2.143     2.337     2.734     0.591
   cfg_clk       728     2.573     2.618     2.844     0.271
   fha_clk       206     1.211     1.338     1.397     0.186
   fhb_clk       206     1.435     1.607     1.734     0.299
   air_clk       152     1.097     1.122     1.138     0.041

On Metal4 and Metal5 core_clk's insertion fell from 2.899 ns (tree estimate) to
2.734 ns, where grt-1 on Metal2 to Metal5 had risen by 0.28 ns. core_clk and
cfg_clk are both still over 2.7 ns, and cfg_clk's 13 balance buffers now make
it the later of the two.

Reset release stays within its limits (spread 0.868 ns in core_clk, 0.512 ns
in fhb_clk, recovery 4.0 ns or more, removal 0.50 ns or more).

Next
----

A scratch session on the cts-4 database tried two changes to core_clk's root:
removing the three delay buffers that the tree builder put between the mux and
the two subtree roots took the latest arrival from 2.931 to 2.825 ns, and a
buf_16 beside the mux to drive the 440 um between the subtree roots took it to
2.695 ns (placement parasitics). Together with 400 um repeater spacing these are
the next tree run's changes. They are not in the flow yet.
