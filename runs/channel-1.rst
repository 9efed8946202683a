channel-1: a channel through the middle SRAM rows against a rate loop region
============================================================================

In signoff-3 the rate loop filled band A, and its paths to routes 4 to 7 went
round the east end of rows A-mid and B-mid, which stand back to back with
Metal1 to Metal4 blocked over them. We tried two ways to give those paths a
real way across, each as a whole run of the signoff-3 netlist from synthesis
on 6 threads, with the other changes of this step in both (the outline given
as fixed figures, shared tie cells, no register moves):

* place-10, cts-7, grt-5 (commit 896ac41): the two SRAMs of each middle row
  stand 80 um apart, a channel through both rows at x = 747.6 to 828.0 um.
* place-11, cts-8 (commit of the trial branch with the region): no channel.
  The loop is held during global placement in band A's east 400 um and a
  300 um column east of the rows, and the region is removed after global
  placement, so that the detailed placer and the repairs are free.

Both runs used the platform's wire parasitics, which runs/correlation-1.rst
later found 57% low on Metal5, so their global route figures are optimistic
for long nets.

.. list-table:: core_clk, slow corner
   :header-rows: 1

   * - stage
     - signoff-3
     - channel (place-10)
     - region (place-11)
   * - global placement, ideal clocks
     - +0.138 ns
     - +0.306 ns
     - -0.503 ns (16 endpoints)
   * - after the tree and its repair
     - +0.206 ns
     - +0.305 ns
     - +0.025 ns
   * - global route, first pass wire length
     - not kept
     - 4.26 m
     - 5.12 m
   * - global route, after repair
     - -0.508 ns (12 endpoints)
     - -0.025 ns (6 endpoints)
     - -1.650 ns (1,045 endpoints) in the repair, then stopped

The region run put band A's history and the register file in band A and the
loop at the corner, as planned, and the region's fence in global placement
left an empty margin round it. Its global route needed 20% more wire and a
long timing repair:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS  | EnTNS  | Viol | Worst
   1860*|      48 |     353 |      439 |      0 | 327 | +0.3% | -1.650 | -267.6 | -141.7 | 1045 | u_rate_loop/rd_addr\[56\]$_DFFE_PN0P_/D

It was stopped there. The channel run went on to detailed routing and is the
basis of the next whole run. The picture of its placement shows what the
channel changes: the loop (green) still fills the west half of band A, but
its east end now meets the channel, through which its nets reach band B, and
the channel's placeable column holds link receiver and route FIFO cells.

.. image:: channel-1.png

Core_clk's tree in the channel run (estimate after its repair): earliest sink
2.059 ns, mean 2.306 ns, latest 2.501 ns, skew 0.442 ns. The tie cells went
from 6,025 to 1,265 in both runs.

The channel run was routed to the end (0 router violations) and its final
layout timed by the sign-off command alone (``--only slack,electrical``):

.. list-table:: slow corner, functional mode
   :header-rows: 1

   * - figure
     - signoff-3
     - channel run
   * - worst setup slack
     - -2.561 ns (u_rate_loop/s1_count[6])
     - -1.239 ns (u_regs/rdata_reg[17] from axi_araddr[2])
   * - failing endpoints, total
     - 79, -29.64 ns
     - 161, -33.01 ns
   * - slew and capacitance misses
     - 42 and 49
     - 31 and 24
   * - hold (worst of all corners)
     - +0.050 ns
     - +0.087 ns

The rate loop's worst path gained 1.3 ns, and the worst paths are now AXI
inputs into the register file, through gates that drive long wires with too
little drive, the kind of miss that the estimate of runs/correlation-1.rst
hides. This run still used the platform's wire parasitics, so it is not the
layout that is signed off.
