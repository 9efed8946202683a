grt-1: global route of cts-2
============================

``make grt`` (6 threads, build/flow-route, RTL of commit edaa735) routed the cts-2
database on Metal2 to Metal5 with the derating of ``flow/grt_layers.tcl`` (0.65 on
Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), read in the stage's own hook.
Note that the floorplan's ``flow/fastroute.tcl`` already sets the same values, so
global placement reads them too. They were left there, because moving them would
change CI's placement.

.. image:: grt.png

The picture (``make grt-picture``) uses the colors of ci-1.rst. The dark grey
cells are the clock and reset trees and the repair buffers.

Congestion
----------

Pin access took 194 s and the first global route 82 s. The router needed ten of its
extra iterations and then reported no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          201687         83254           41.28%             0 /  0 /  0
   Metal3          349437        153681           43.98%             0 /  0 /  0
   Metal4          494749         49672           10.04%             0 /  0 /  0
   Metal5          600730         64007           10.65%             0 /  0 /  0
   Total          1646603        350614           21.29%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 3383604 um

Metal2 and Metal3 carry most of the demand and stay under half their derated
capacity, so the derating leaves room. The first repair_design on global-route
parasitics found 4 slew and 2 capacitance misses and added 5 buffers.

Timing
------

With global-route parasitics, core_clk's setup went from -0.271 ns after the tree
to -1.098 ns, over 522 endpoints (end TNS -127.8 ns). The worst endpoint is again
``u_xbar/g_composite[2].low_q[8]``, behind the 22-cell rebuffer chain that the
repair after the tree left. The flow's own repair_timing at this stage ran 2,300
iterations in about 35 minutes and stalled at -0.33 ns from iteration 700 on:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.098 |     -281.1 |     -127.8 |    522
        700* |       2 |     276 |      140 |      0 |   288 |    +0.1% |   -0.369 |     -249.1 |      -49.6 |    522
       1910* |       5 |     654 |      276 |      0 |   550 |    +0.3% |   -0.333 |     -245.6 |      -22.1 |    522
       final |       6 |     735 |      285 |      0 |   566 |    +0.4% |   -0.329 |     -241.1 |      -10.7 |    108

Result
------

Hold repair then added 52 buffers for 202 endpoints. Antenna repair found 108
violations and cleared them in five rounds (70 jumpers, 184 diodes), after which
``check_antennas`` reported no net or pin violation. The incremental routes after
each repair wrote no congestion report. The stage took 44 min 19 s, and cell area
rose to 1,015,195 um2.

.. list-table:: Slow corner setup and fast corner hold (ns), ``5_1_grt_timing.rpt``
   :header-rows: 1

   * - clock
     - setup WNS after the tree (cts-2)
     - setup WNS / TNS / failing at global route
     - hold WNS at global route
   * - core_clk
     - -0.271
     - -0.443 / -17.53 / 120
     - 0.084
   * - cfg_clk
     - 0.722
     - 0.211 / 0 / 0
     - 0.116
   * - fha_clk
     - 2.609
     - 3.028 / 0 / 0
     - 0.110
   * - fhb_clk
     - 2.251
     - 2.428 / 0 / 0
     - 0.102
   * - air_clk
     - 5.586
     - 5.558 / 0 / 0
     - 0.120

The final estimate reads 0.11 ns worse than the repair's own last figure, after
the antenna diodes and the last detailed placement.

With global-route wires, core_clk's tree reads 2.829 ns of insertion and 0.650 ns
of skew, both over their limits (2.548 and 0.324 with placement estimates). The
other clocks stay within them (cfg_clk 2.543 / 0.188, fha_clk 1.502 / 0.164,
fhb_clk 2.105 / 0.421, air_clk 1.389 / 0.108). The reset release still meets its
limits:

.. code-block:: text

   domain fhb_clk                                          131     4.458     0.194     4.465     5.027    0.562
   domain core_clk                                        1557     4.809     0.444     4.016     4.589    0.573
   domain fha_clk                                          131     5.758     0.193     3.050     3.246    0.196
   domain cfg_clk                                          698    12.148     0.544     4.106     4.598    0.492
   domain air_clk                                           51    13.529     0.209     3.214     3.256    0.042

(columns: pins, worst recovery at slow, worst removal at fast, earliest and latest
release arrival, spread)

Cause and next step
-------------------

Every failing endpoint is in the crossbar's accumulate stage (``low_*`` and
``high_*`` of the four composites), starting at the Farrow's ``route_line``. The
crossbar RTL has changed since these runs (commit c003436). Two fixes were
written and tried only in a scratch session, and are not in the flow yet:

* Remove every rebuffer cell that drives another one after the first repair at
  the tree stage and repair again. The chain is 2.3 ns of buf_1 on a 0.27 ns miss.
* Move the link and air clocks' reset synchronizers and monitor toggles from
  u_reset_ctrl to the centroid of their domain, to take fhb_clk's 0.62 ns skew after
  the tree down to its receiver's own spread. In the scratch session it moved 5
  flops for each of fha_clk, fhb_clk and air_clk. Its effect on skew was not
  measured.

core_clk's insertion and skew at global route need a look at its latest branch
before the next tree run. That was not done.

Detailed routing was not started, because core_clk's setup at global route is
0.44 ns short, more than the 0.2 ns that the detailed route may take back. No
sign-off check was run on this database.
