route-state-1: the route state change laid out
===============================================

The rate loop's route state rules had three faults that put wrong samples on
the composite output (design review, rows 36 to 38), and the paths between
core_clk and cfg_clk were timed as if both pins saw their edges at once (row
39). The RTL change is small: two flags per route (off_seen and filled), the
start rule from RUN, and a mute count in samples read (doc/plan.rst, RTL
freeze). This record covers the bench runs that show the faults, the three
tries at a layout that the change needed, and the release run.

Bench
-----

The three new runs were written from the specification and run with the
model changed to the new rules. On the rate loop before the change each fails
by its own check, on ten seeds, and passes on the changed one, on ten seeds
(signoff bench, 4 threads):

.. code-block:: text

   CHECK air_reconfig_stream FAILED: route 1 output 0x2dbb at 22448.104 ns reads as
     sample -85.08 of stream 3, outside samples 301 to 343, which is sample 170.92 of stream 2
   CHECK raised_delay_sid_move FAILED: route 2 output 0x16ed at 38137.995 ns reads as
     sample 591.70 of stream 0, outside samples 479 to 585, which is sample 335.70 of stream 1
   CHECK raised_delay_link_return FAILED: route 6 output 0xa257 at 38137.995 ns reads as
     sample 381.36 of stream 3, outside samples 474 to 564
   CHECK wound_up_first_read_0 FAILED: first unmuted output of route 0 at 44180.726 ns is
     sample 289.06 of stream 0, at least 292.00 expected

With one of the three mends taken out at a time, only the matching run fails
by its own check. All twelve runs pass on the changed RTL in about 8 s.
Coverage is 100% of lines and 275 of 276 branches, and the mutant draw catches
28 of 30 and 18 of 20, with the four survivors already listed in tb/README.rst
and none in the new logic (signoff function checks, 4 threads).

First layout: the tree stage stalls on the carry
------------------------------------------------

The first try ran `make signoff` on a clean clone of a8d0c5a plus the
constraints of cd7fad1, on 12 threads. Placement read -1.888 ns, and the
tree stage's setup repair stalled on the loop's carry to rd path:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS  | EnTNS  | Viol | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -1.848 | -258.0 | -265.2 |  841 | u_rate_loop/g_route\[2\].rd\[3\]
    30* |       0 |      12 |       13 |      0 |   4 | +0.0% | -0.882 | -232.7 | -166.5 |  841 | u_rate_loop/g_route\[2\].rd\[4\]
   300* |       0 |      15 |       23 |      0 |   6 | +0.0% | -0.884 | -232.7 | -178.5 |  841 | u_rate_loop/g_route\[2\].rd\[4\]

It was stopped there. The path is the 32-bit phase add, whose ripple carry
took 3.4 ns of the cycle, then the select of rd's next value and the wire to
the eight routes' rd registers. On the synthesized netlist without wires the
worst rd endpoint had moved from +2.752 ns before the change to +2.347 ns,
and the mute count from +2.940 to +2.305 ns, because the count's new sum came
after the carry. The mute count's two sums are now formed from m alone, and
the phase add is split in halves with the upper half added for both carries
(02e0887). Without wires that gave +2.840 ns on rd and +2.972 ns on the mute
count. A split in bytes gave +1.687 ns, because the synthesized selects
chained badly, and was not kept.

Second layout: the loop spread over its region
----------------------------------------------

The second try (02e0887, 12 threads) placed at -5.002 ns on the same path, and
-4.840 ns after repair_design. The path's cells lay anywhere between x = 39
and 1,281 um, with single stages of the add 300 to 400 um apart:

.. code-block:: text

   cell                         x (um)  y (um)   delay (ns)
   u_rate_loop/_6710_ o21ai_1    456.5   892.1    0.877
   u_rate_loop/place17673 buf_8  789.6   914.8    0.405
   u_rate_loop/_6739_ o21ai_1    422.9   880.7    0.968
   u_rate_loop/place14042 buf_8   53.8   880.7    0.418
   u_rate_loop/_6830_ a21oi_1    605.8   873.2    1.284
   u_rate_loop/place13648 buf_8 1281.1   880.7    0.554

The loop region is 956 um wide, and nothing held the cycle's cone together.
It was stopped at the tree stage.

The slot region
---------------

flow/read_side.tcl now holds the s1_* registers, the registered write counts
with their elapsed counts and the route flags (283 registers, 17,972 um2) in
a region of their own at the loop's centre, inside the loop region, for global
placement only. Each trial ran `make place` in a worktree of its own on 7 or
14 threads, from the same synthesized netlist (02e0887, with the bench change
of ef7d96b, which does not reach synthesis).

.. code-block:: text

   slot region            core_clk   loop     Farrow   crossbar   slot density   loop density
   none (second try)      -5.002    -5.002   n/a      n/a        n/a            n/a
   55% (108 um)           -1.649    -0.791   -1.051   -1.649     104.6%         65.4% (narrower loop box)
   30% (199 um)           -1.564    -0.968   -0.270   -1.564     80.6%          58.4%
   20% (300 um)           -2.093    -1.637   -2.093   -1.673     not run        not run
   15% (398 um)           -0.783    -0.644   -0.148   -0.783     66.2%          58.6%
   12% (498 um)           -3.303    -3.303   -0.366   -2.289     61.5%          58.3%
   10% (598 um)           -0.992    -0.992   +0.367   -0.385     62.6%          58.8%

The first row's trial also narrowed the loop region to its members without
the slot's, and its pattern missed the route registers whose names carry
escaped brackets in the database. Every later row keeps the loop region as
before (x = 61.9 to 1,018.1 um). The worst slack moves by up to 2.5 ns
between neighbouring widths, so the table shows the spread of global
placement rather than a trend. The 15% region gave the best placement of the
read side flow so far (pass 4b of runs/read-side-1.rst placed at -1.293 ns)
and is the one kept. At every width the cells that
gather in the slot region put it over 60%, while the loop region around it
stays under. The floorplan check now reports the slot region's density and
holds the loop region to the limit (design review, row 43).

The release run's placement equals the 15% trial's, figure for figure.

Third layout: global route overflow at the slot region's edge
-------------------------------------------------------------

The third try (`make signoff` on a clean clone of 24ec552, 14 threads) placed
as the 15% trial did and came through the tree stage at -0.346 ns (crossbar,
Farrow -0.149, loop +0.066), with core_clk skew 0.473 ns, insertion at most
1.968 ns and a worst clock pin slew of 0.119 ns. Global route then ran its
overflow iterations for 41 minutes and stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          202582         96632           47.70%             0 /  1 /  1
   Metal3          352575        202906           57.55%             1 /  0 /  5
   Metal4          496756         89234           17.96%             0 /  0 /  0
   Metal5          605520        173657           28.68%             1 /  0 / 19
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow is one track, and every one lies in the column x = 734.4 to
741.6 um between y = 748 and 1,001 um, in band A at the slot region's east
edge (739.2 um), where the VDD stripe at x = 736.6 um stands with its via
stacks from Metal1 to TopMetal1. The congested edges carry the loop's own
nets (write counts, base and frac values, scan enables, resets and the route
groups' gated clocks). Metal3 is now derated 0.45 and Metal4 and Metal5 0.1,
in place of 0.5 and 0.15 (flow/grt_layers.tcl).

Two more slot widths were started beside it as a fallback and stopped once
the derating was chosen: 10% reached the tree at -1.542 ns, and 8% placed at
-2.528 ns.

With that derating the next global route (6695b60) cleared its overflow, and
its setup repair reached -0.693 ns before it stopped on a clock net:

.. code-block:: text

     320* | 8 | 136 | 92 | 0 | 74 | +0.1% | -0.695 | -267.3 | -118.4 | 1103 | u_rate_loop/s2_error\[24\]$_DFF_P_/D
   [ERROR GRT-0183] Net clknet_0_clk_fha: heap underflow during 3D maze routing.

The first pass had already dropped the tree's double-spacing rule on nine
congested clock nets (GRT-0273). Every net is now routed on the default rule
(flow/grt_layers.tcl), and global route starts again from the same tree.

Fourth global route: congestion after the second repair
-------------------------------------------------------

With the rules taken off (c5408ba) global route had no overflow (30.65% of
the derated capacity in use), and its first setup repair went from -2.387 ns
(u_rate_loop/rd_addr[6]) to -0.622 ns (crossbar). After the antenna repair,
the stage's second repair on the final global route started at -2.652 ns on
u_rate_loop/g_route[1].rd[6], a loop net that the incremental route had sent a
long way round, ended at -0.865 ns on the same endpoint, and the incremental
route that followed stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

That is where this record ends. No layout of the changed RTL has been routed,
so nothing of it has been through sign-off, and release 1.1 stays the current
release.

.. list-table::
   :header-rows: 1

   * - layout
     - placement (ns)
     - after the tree (ns)
     - global route (ns)
     - stopped by
   * - read side flow, release 1.1's RTL (pass 4b)
     - -1.293
     - -0.173
     - -0.454
     - (routed, -0.020 after the ECO)
   * - first try, a8d0c5a
     - -1.888
     - stopped at -0.882
     - not run
     - the tree stage's repair stalling on the carry
   * - second try, 02e0887
     - -5.002
     - not run
     - not run
     - the loop spread over its region
   * - release run, slot region at 15%
     - -0.783
     - -0.346
     - -0.865 after the second repair
     - overflow, then GRT-0183, then GRT-0232

What the release run shows is that the slot region brings the loop's cycle
together at placement and through the tree (loop +0.066 ns after the tree),
but at global route the rd registers of the eight route groups, which stay
spread over the loop region, and the nets that the router sends round the
slot region's crowded edge take the loop back to -0.865 ns. The route groups'
phase and state registers were meant to join the slot region, but the first
pattern missed them (escaped brackets) and the later ones left them out to
keep the placement that was measured.

One more trial put the route groups' phase and state registers and their
clock gates into the slot region as well (811 registers, 51,240 um2, at 25%
of a region 682 um wide, with a pattern that matches the escaped brackets).
It placed at -1.221 ns (loop, Farrow -1.033, crossbar -0.931), and the tree
stage's repair then strung over 40 sg13g2_buf_1 rebuffers in a row on the
loop's elapsed fraction path (u_rate_loop/rebuffer25089 to rebuffer25054 and
on), which read -10.045 ns after the tree. That repair failure is the
flow's, not the placement's, but it leaves the trial without a figure at
global route. It is not in the flow.

flow/boundary_sdc.tcl, run by hand on the release run's tree-stage database
in place of a final one, writes the tolerance into the boundary constraints
as 16 lines of the form
``set_clock_uncertainty -rise_from [get_clocks {cfg_clk}] -rise_to [get_clocks {core_clk}] -setup 0.5256``
(0.3500 for hold, 0.7512 for setup into cfg_clk), next to each clock's own
uncertainty.

Not run: detailed routing, the ECO, sign-off, the views, the own checks on a
layout (the pin tolerance check, the clock check with the narrowed reset
spread, the read register check), gatesim and the restart test on a netlist
of the changed RTL. The bench, coverage and mutants ran on the RTL, and CI
(`.ci/run`, 13 minutes 20 seconds on 2 threads at 6695b60) passed,
including the floorplan check and `signoff run --early` on the placed
database with the new constraints.
