ci-1: the CI flow through global placement
==========================================

``make ci-flow`` ran synthesis, floorplan and global placement on 8 threads, then
the floorplan check and the early sign-off, on the RTL of commit 79f372a
(FARROW_ORDER 2, the crossbar multiply split by gain byte over two cycles).

.. image:: place.png

In the picture (``make place-picture``) the SRAMs are drawn in grey outline, the
rate loop green, the Farrow blue, the crossbar purple, the output FIFO cyan, the
register file pink, the histories olive, the receivers red and the route FIFOs'
read registers orange.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
   * - synthesis (Yosys, ABC area script)
     - 1 min 47 s
   * - floorplan, scan replacement, SRAM rows, power grid
     - 1 min 0 s
   * - global placement without pins, pin placement
     - 39 s
   * - global placement, timing and routability driven
     - 5 min 45 s
   * - timing report
     - 25 s
   * - floorplan check, with the stage hash checks
     - 28 s
   * - early sign-off
     - 1 min 34 s

A second ``make ci-flow`` with the final scripts, from synthesis on, took
11 min 43 s in all and gave the same figures and the same picture.

Synthesis gave 47,220 instances: 38,022 logic cells, 6,504 flip-flops, one
delay cell, 2,641 ABC buffers, 44 tie cells and the eight SRAMs. Without buffers
that is 44,571 standard cells of 680,021 um2 (719,560 um2 with buffers). After scan
replacement of all 6,504 flops, 5,971 tie cells and the removal of the buffers,
the floorplan holds 817,429 um2 of cells, so the core is 2,324.16 x 1,288.98 um
and the die 2,333.76 x 1,296.54 um (1.800:1) at 53.0%. The bands are 316.8 um.

Timing
------

Slow corner setup and fast corner hold, ideal clocks, placement parasitics, from
``3_3_place_timing.rpt``:

.. code-block:: text

   clock        period       wns        tns   failing      hold
   core_clk       7.52    -0.332      -4.77        40    -0.193
   cfg_clk       15.04     0.962       0.00         0     0.143
   fha_clk        8.14     2.733       0.00         0    -0.222
   fhb_clk        8.14     1.927       0.00         0    -0.196
   air_clk       16.28     6.974       0.00         0    -0.367

core_clk is 0.332 ns short, inside the 5% (0.38 ns) that this stage allows. Its
worst paths run from the Farrow's output line (``u_farrow/live_line[8]``,
``u_farrow/route_line[26]``) into the crossbar's first multiply stage
(``u_xbar/g_composite[k].low_q``). The path has 26 cells, 7 of them buffers.
Since the sample register was removed, the mute select (``y_live``) sits in
front of the 16 x 9 multiply and drives all four composites, and its nand2_1 and
inv_1 take 2.2 ns of the path with slews of 1.2 and 0.85 ns. Timing repair should
size those, and a register after the mute would take them off the path. Hold
is negative because the clocks are still ideal and no hold repair has run. The
worst ends are the TDM outputs (-0.37 ns against their 0.5 ns hold) and the
SRAM address pins on both ports (-0.19 to -0.22 ns).

Against place-1, which ran the earlier RTL with a single-cycle crossbar
multiply in the same floorplan:

.. list-table::
   :header-rows: 1

   * - core_clk
     - place-1
     - ci-1
   * - WNS (ns)
     - -0.497
     - -0.332
   * - TNS (ns)
     - -10.58
     - -4.77
   * - failing endpoints
     - 40
     - 40

Floorplan check
---------------

Every item passed. The region figures:

.. code-block:: text

   PASS utilization            52.99% of the core at the floorplan (cells 817429 um2, SRAMs 770133 um2), target 53 +/- 1
   PASS keep_outs              0 rows within 10 um of an SRAM (654 cells there before legalization)
   PASS density/north_strip    5.3% (6795 um2 of cells in 127780 um2 of rows), at most 60
   PASS density/band_a         56.8% (249242 um2 of cells in 438469 um2 of rows), at most 60
   PASS density/band_b         44.1% (193551 um2 of cells in 438469 um2 of rows), at most 60
   PASS density/west_channel   3.7% (619 um2 of cells in 16655 um2 of rows), at most 60
   PASS density/east_region    40.4% (444004 um2 of cells in 1099738 um2 of rows), at most 60

As in place-1, the rate loop sits in band A and the Farrow in band B, and the
register file at the east end of band A (see place-regions.rst).

Early sign-off
--------------

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 94 s
           note: 13008 scan pins have no driver yet, which only an early run allows
   PASS  exceptions   3 of 3 items passed, 94 s
   PASS  sdc          25 of 25 items passed, 94 s
   figures: timed_endpoints=16788 exceptions=22 excepted_endpoints=514 max_delays_ns=15.66
   SIGNOFF PARTIAL vyborg_crx (not signed off): 4 passed

All 22 exceptions match paths in the functional mode, and both modes' SDC pass
the sdc and constrained checks.

Not run or not checked
----------------------

* No detailed placement, tree, repair or routing: the slack above has ideal
  clocks and no buffering beyond what timing-driven placement adds.
* The scan chains are not stitched, so every SI and SE pin is open, and
  scan_in and scan_out are not timed.
* Shift mode was read by the early sign-off only. No shift timing was reported.
* Cells in the SRAM halos (654) are legal only after detailed placement, which
  this stage does not run.
* The grid was checked for connectivity of the SRAMs and the grid itself
  (``check_power_grid -floorplanning``), not for drop.
