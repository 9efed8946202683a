cts-1 and cts-2: clock trees, reset trees and repair after the tree
===================================================================

Both runs used the RTL of commit edaa735 and took the placement of ``make place``
(6 threads, build/flow-route, core_clk -0.308 ns with ideal clocks) through
the resizer, detailed placement and ``make cts``: the tree with a fanout of 8 at
the leaves, the functional constraints read again with propagated clocks
(``flow/cts_repair.tcl``), then ``repair_timing`` for setup and hold with margins of
0.05 and 0.1 ns and a final detailed placement. The figures come from
``4_cts_tree_timing.rpt`` (tree built, before repair) and ``4_cts_timing.rpt``
(after repair), which ``flow/stage_report.tcl`` writes. Insertion and skew there
are the latest and the spread of the rising clock arrival at every register and
SRAM clock pin at the slow corner.

cts-1, the stock tree
---------------------

With a buffer distance of 100 um the tree met the fanout limit, but three things
were wrong.

The reset release was far out. The placer's fanout repair had turned every
domain reset into a chain of buf_1 and buf_2 cells, each driving the next and a
few flops, behind the small nand2b_1 of the shift bypass:

.. code-block:: text

     3    0.126    0.819    0.634    3.663 ^ u_reset_ctrl/_25_/Y (sg13g2_nand2b_1)
     6    0.081    0.268    0.594    4.257 ^ u_rate_loop/place27545/X (sg13g2_buf_2)
     8    0.054    0.346    0.433    4.690 ^ u_rate_loop/place27507/X (sg13g2_buf_1)
     8    0.049    0.314    0.431    5.121 ^ u_rate_loop/place27502/X (sg13g2_buf_1)
     7    0.048    0.313    0.420    5.541 ^ u_rate_loop/place27501/X (sg13g2_buf_1)
     6    0.041    0.267    0.388    5.929 ^ u_rate_loop/place27500/X (sg13g2_buf_1)
     8    0.051    0.329    0.433    6.346 ^ u_rate_loop/place27498/X (sg13g2_buf_1)

so the first flops saw the release 3.0 ns before the last ones in core_clk and
2.5 to 3.6 ns in the other domains, against the limit of 1.0 ns.

cfg_clk's tree (730 sinks) came out 1.2 ns earlier than core_clk's (5,200 sinks),
although the two clocks are timed together.

core_clk's insertion was 2.82 ns, over 2.7. Its path to a crossbar flop has a 0.24
ns port, a 0.50 ns clock mux driving 0.1 pF (the tree builder moves the mux to the
centre of its sinks) and 15 buf_16, 4 of them repeaters on one 400 um branch.

cts-2, reset trees and balanced clocks
--------------------------------------

``flow/reset_trees.tcl`` (ahead of the tree) removes the reset buffer chains and
builds each reset with 16 or more flops again as a tree. The sinks are split by
median into clusters of at most 8, each gets a buffer at its centroid, and the
buffers are clustered the same way until one remains. The bypass gate moves to
the centroid of its sinks, and a core replica moves with its gate. The four core
replicas reset 1,344, 53, 80 and 80 flops, so their trees differ by up to two
levels. The shallower ones get buf_8 stages at the root until their mean release
is within 0.1 ns of the deepest (6, 4 and 4 buffers).

The buffer distance went from 100 to 200 um, and ``flow/cts_repair.tcl`` puts
buf_16 stages after the clock mux of the earlier of core_clk and cfg_clk until
their mean arrivals agree within 0.1 ns. It took 10 buffers on cfg_clk.

.. code-block:: text

   Clock balance: core_clk 2.397 ns, cfg_clk 2.342 ns mean arrival, 10 buffers on cfg_clk

   Clock trees at the slow corner (late arrival at registers and SRAM clock pins)
   clock       sinks  earliest      mean insertion      skew
   core_clk     5229     2.225     2.397     2.548     0.324
   cfg_clk       728     2.322     2.366     2.443     0.121
   fha_clk       206     1.508     1.657     1.732     0.224
   fhb_clk       206     1.636     1.891     2.252     0.616
   air_clk       152     1.342     1.378     1.518     0.176

fhb_clk's skew is 16 ps over the limit. Its latest sinks are the reset
synchronizers and the monitor toggle of link B in u_reset_ctrl, under the north
clock pins, while the rest of the domain is in band B.

Results
-------

.. list-table:: After repair, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
   * - core_clk setup WNS / TNS
     - -0.319 / -0.41
     - -0.271 / -0.29
   * - cfg_clk, fha_clk, fhb_clk, air_clk setup WNS
     - 0.811, 2.611, 2.123, 5.174
     - 0.722, 2.609, 2.251, 5.586
   * - hold WNS, every clock
     - 0.097 or more
     - 0.100 or more
   * - insertion, core_clk / cfg_clk
     - 2.82 / 1.58
     - 2.55 / 2.44
   * - skew, worst domain
     - 0.66 (fhb_clk, from report_clock_latency)
     - 0.616 (fhb_clk)
   * - reset arrival spread, worst domain
     - 3.57 (cfg_clk)
     - 0.52 (core_clk)
   * - recovery (slow) / removal (fast), worst
     - 3.03 / 0.18
     - 4.33 / 0.18
   * - hold buffers
     - 292
     - 644
   * - stage time (resizer, detailed placement, tree and repair)
     - 12 min 25 s
     - 16 min 49 s

.. code-block:: text

   Reset release by source register and by domain
   domain fhb_clk                                          131     4.333     0.191     4.702     5.137    0.436
   domain core_clk                                        1557     4.805     0.445     4.001     4.521    0.521
   domain fha_clk                                          131     5.449     0.184     3.513     3.737    0.224
   domain cfg_clk                                          698    12.429     0.551     4.056     4.254    0.198
   domain air_clk                                           51    13.015     0.205     3.794     3.835    0.041

The two remaining setup misses are the crossbar's accumulate ends
(``u_xbar/g_composite[2].low_q[8]``). On that path the setup repair has strung 22
rebuffer cells (buf_1, 2.3 ns) behind the xnor chain, and the following hold repair
left it 0.27 ns short. The removal figure of 0.18 ns belongs to the monitors' own
toggle resets, one flop each, which the trees leave alone.

Not checked
-----------

The figures are the flow's, with placement parasitics and both corners in one
session, not sign-off's. Slew on the clock pins was not measured, and the shift
mode (scan_clk through every mux) was not timed.
