capture-hold-1: capture-mode hold across the five trees
========================================================

In the capture pulse between two shifts every domain runs on scan_clk, so a
path that launches in one domain and captures in another is a path of one
clock, and its hold slack depends on the two trees. Release 1.0 had no
capture mode. We wrote constraints/capture.sdc (test_mode 1, scan_en 0,
scan_clk at 40 ns, the shift mode's margins and tester budget, no exception)
and measured the hold slack of every endpoint by the pair of domains that
launch and capture, before deciding on any repair.

flow/report_capture_hold.tcl takes the worst hold path of each endpoint at
each corner and names both ends by the clock mux above their register's clock
pin (an SRAM's read path by its B_CLK, an input by "port"). It ran on release
1.0's two routed layouts: the base flow's final layout before the ECO, and the
ECO's final layout that was signed off, each with the ECO's extraction of it
(capacitance 1.12 slow and 0.88 fast, as in sign-off).

Trees in test mode
------------------

Our clock check in capture mode on release 1.0's final layout (slow corner,
from the scan_clk port):

.. code-block:: text

        domain    earliest      mean    latest
   INFO air          1.943     1.954     1.964
   INFO core         1.828     2.042     2.387
   INFO fha          2.126     2.264     2.291
   INFO fhb          1.822     2.004     2.240
   INFO cfg          2.038     2.088     2.561
   INFO between domains: 1.822 to 2.561 ns, 0.739 ns apart

The 0.739 ns lies between the earliest fhb_clk sink and the latest cfg_clk
sink. The means are 0.31 ns apart at most, because the shift balance cells of
the clock tree stage put the link and air trees within 0.1 ns of core_clk's
mean at the tree stage (fha_clk ends 0.22 ns later on the final layout), and
cfg_clk's mean, without balance cells, is 0.05 ns after core_clk's.

Hold by pair of domains, fast corner
------------------------------------

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - endpoints
     - worst before the ECO (ns)
     - worst in release 1.0 (ns)
   * - air
     - air
     - 276
     - 0.269
     - 0.269
   * - air
     - core
     - 2
     - 0.225
     - 0.227
   * - air
     - port
     - 37
     - 0.169
     - 0.171
   * - cfg
     - cfg
     - 1,353 / 1,312
     - 0.231
     - 0.116
   * - cfg
     - core
     - 83
     - 0.252
     - 0.251
   * - cfg
     - fha
     - 4
     - 0.340
     - 0.340
   * - cfg
     - fhb
     - 12 / 9
     - 0.173
     - 0.223
   * - cfg
     - port
     - 35
     - 0.451
     - 0.454
   * - core
     - air
     - 25
     - 0.572
     - 0.569
   * - core
     - cfg
     - 7
     - 0.318
     - 0.319
   * - core
     - core
     - 10,514
     - 0.068
     - 0.071
   * - core
     - port
     - 6
     - 0.233
     - 0.235
   * - fha
     - core
     - 37
     - 0.208
     - 0.208
   * - fha
     - fha
     - 529
     - 0.221
     - 0.220
   * - fha
     - port
     - 1
     - 0.950
     - 0.946
   * - fhb
     - core
     - 37
     - 0.267
     - 0.270
   * - fhb
     - fhb
     - 521 / 524
     - 0.172
     - 0.173
   * - fhb
     - port
     - 1
     - 0.536
     - 0.541
   * - port
     - air
     - 5
     - 0.290
     - 0.287
   * - port
     - cfg
     - 180 / 221
     - 0.184
     - 0.064
   * - port
     - core
     - 12
     - 0.276
     - 0.274
   * - port
     - fha
     - 41
     - 0.354
     - 0.359
   * - port
     - fhb
     - 41
     - 0.347
     - 0.342

An endpoint is counted under the pair of its worst path, so a few endpoints
with inputs from two domains move between pairs from one layout to the other.
An output port counts as the end of its path ("port"). The first version of
the report (commit 91c0010) took the domain of the register that the output's
budget refers to, and so showed the scan_out[9] path from air_clk (+0.171 ns)
as a crossing into core_clk. The table is from the corrected script
(48a7b97).

No endpoint fails at either corner. At the slow corner the worst of every pair
is between 0.404 ns (port to cfg) and 2.472 ns. The worst capture path of
release 1.0 is axi_wdata[13] into the register file's write data register
(+0.064 ns, fast), an input budgeted from the mean arrival with 0 ns hold,
and the worst register path is a rate loop fraction bit within core_clk
(+0.071 ns). The worst crossing is fha_clk to core_clk at +0.208 ns, from
u_fh_rx_a/wr_gray[19] into the first stage of route 2's write pointer
synchronizer. Before the ECO it was cfg_clk to fhb_clk at +0.173 ns.

Why release 1.0 already met it
------------------------------

The capture figures equal the shift figures of release 1.0's sign-off to the
picosecond (hold +0.064 ns fast, +0.404 ns slow; setup +16.628 ns slow).
flow/report_capture_hold.tcl run with shift.sdc on the same layout gives the
same table. The kit's scan flop (sg13g2_sdfrbpq) puts no condition on SCE on
the setup and hold checks of its D pin, so with scan_en at 1 the timer still
checks every functional path into D, on scan_clk through the five trees. The
shift mode had therefore timed these paths, and the ECO's shift round repairs
them too, but nothing said so and a library with conditional checks would
have dropped them. The capture mode now times them on purpose.

Decision
--------

No pair misses, and the worst crossing keeps 0.21 ns at the fast corner, so
the trees' difference is not the cause of any miss and no balance cell was
added. The ECO gets a capture round after the shift round that repairs hold
in capture mode only where it misses, with the same 0.05 ns margin, and
leaves the layout unchanged when it is met.

With the capture round in place, ``make eco`` ran again on 8 threads on
release 1.0's routed layout (commit 91c0010). Its report:

.. code-block:: text

   before         capture slow     16.342     0.000      0     0.478     0.000      0      0      2      6
   before         capture fast     20.442     0.000      0     0.068     0.000      0      0      0      6
   round func: 52 nets rerouted, 0 router violations, load 172 s, repair 30 s, placement 2 s, global_route 3 s, detailed_route 1465 s, antennas 14 s, fill 8 s
   round shift: hold met at 0.064 ns, no change
   round_shift    capture slow     16.628     0.000      0     0.404     0.000      0      0      0      1
   round_shift    capture fast     20.528     0.000      0     0.064     0.000      0      0      0      1
   round capture: hold met at 0.064 ns, no change
   after          func    slow      0.120     0.000      0     0.432     0.000      0      0      0      1
   after          func    fast      3.108     0.000      0     0.057     0.000      0      0      0      1
   after          capture slow     16.628     0.000      0     0.404     0.000      0      0      0      1
   after          capture fast     20.528     0.000      0     0.064     0.000      0      0      0      1

The final netlist and DEF equal release 1.0's, and the pair reports that the
stage writes (6_eco_capture_before.rpt and 6_eco_capture_after.rpt) equal the
tables above. The capacitance and fanout misses before the ECO are the
functional round's to repair, as in release 1.0.

What was not run
----------------

The pair report rests on the flow's extraction scaled to the corners, as the
ECO's figures do. The sign-off command's own extraction gave the same worst
capture hold, +0.064 ns fast and +0.404 ns slow.
