signoff-3: the second whole sign-off run
========================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder. Synthesis ran under 9f55b52, whose synthesis inputs are the
same. The run was restarted twice in that clone: once when the rate loop
region failed detailed placement, and once, under c3cdb2f, after the region
had been taken out (runs/place-7.rst). Floorplan, placement and every later
stage, the sign-off command and the project's own checks ran under c3cdb2f.
The command wrote runs/signoff.csv (``--record``). The design is not signed
off.

.. image:: signoff-3.png

What changed since signoff-2
----------------------------

* Reset tree and clock fanout clusters are split by zone first (west channel,
  each band, north strip, east region), so no leaf wire crosses an SRAM row.
* The gate between each watch reset synchronizer and its monitor's toggle flop
  moves with them.
* At the clock roots only delay buffers that every sink passes are removed
  (none were, this time); the SRAM branch keeps its delay buffers.
* Clock gates and SRAM clock pins are clustered within 200 um on the builder's
  macro tree.
* Shift-mode hold repair after the tree keeps 0.3 ns in hand (reached +0.259 ns).
* The own clock check leaves the core reset replicas out of the spread. After
  this run, its make target was changed to run the shift mode even when the
  functional mode fails.
* The kit's extra DRC rules are left out (``decks.extra_rules = false``), as at
  a release of a block over 10,000 cells.

Placement is the same as signoff-2's (core_clk +0.138 ns with ideal clocks).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree (reset and scan enable trees, shift balance and hold)
     - 1,612 s
     - core_clk latency 1.81 to 2.52 ns; setup +0.206 ns, hold +0.100 ns; shift hold +0.259 ns
   * - global route
     - 1,004 s
     - overflow 0; core_clk setup -0.508 ns (12 endpoints, -1.41 ns)
   * - detailed route
     - 3,488 s
     - 0 violations
   * - fill, extraction, GDS
     - about 6 min
     -

The sign-off command
--------------------

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), antenna, placement,
         equiv, coverage, crossings, grid, parasitics, macros, corners, power,
         routing, constrained, exceptions, sdc, rtl, gatesim (16 of 16),
         mutants, ir, lvs, goals
   FAIL  slack        41 of 45 items passed
   FAIL  drc          3 of 4 items passed
   FAIL  record       0 of 1 items passed
   OPEN  electrical   9 of 19 items passed
   OPEN  clocks       20 of 22 items passed
   SIGNOFF FAIL vyborg_crx (not signed off): 25 passed; failed: drc, slack, record; open: clocks, electrical

drc and record failed only on pending rows that nothing failed under any more
(``nothing fails under the pending row vyborg_crx:drc: remove the row``), and so
did three hold items of slack. Those rows are removed. The misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.561 ns, u_rate_loop/slot[2]$_DFFE_PN0P_/Q to
        u_rate_loop/s1_count[6]$_DFF_P_/D; 79 of 13660 endpoints miss, by 29.64 ns in all
   fail slew/func/slow_1p08V_125C: 42 pins over; worst u_rate_loop/write_count[63]$_DFF_PN0_/D 3.681 ns
   fail capacitance/func/slow_1p08V_125C: 49 pins over; worst u_fh_rx_b/active_sid[3]$_DFFE_PN0P_/Q 437.7 fF
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_route_fifo_3/u_sram/u_macro/B_CLK 0.3875 ns (at most 0.38)
   fail slew/func/typ_1p20V_25C (clocks): 354.32 ps (at most 150),
        u_history_a/g_route[2].history[18]$_DFF_P_/CLK; 11 of 6572 pins over

Hold now passes in both modes at every corner (worst +0.050 ns). The drc check
ran the kit's main rules with no item; its notes say the extra rules and the
density rules were not run. Static drop passed at 88.1 mW, and the bench
printed route_msps 122.88, relock_us 17.16 and latency_shift_samples 0.11.

The project's own checks
------------------------

Run with ``make own-checks`` on the same final layout while the sign-off
command ran, and the shift mode of the clock check by hand, since the make
target then still stopped after a functional failure:

.. code-block:: text

   PASS floorplan
   PASS xcheck
   PASS scan
   FAIL clocks  func:  skew/core 0.609 ns (2.008 to 2.618), insertion/core 2.618 ns
                       reset_spread/core_clk 1.260 ns over 1551 flops
                       cfg 0.163 / 2.366, fha 0.207 / 1.292, fhb 0.451 / 1.829, air 0.017 / 0.990
                shift: skew as in func; insertion from the scan_clk port 2.964 to 3.411 ns
                       in every domain (limit 2.7)

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup, slow corner
     - -2.745 ns, 30 endpoints
     - -2.561 ns, 79 endpoints
   * - hold, fast corner, func / shift
     - -0.011 / -0.080 ns
     - +0.050 ns / met
   * - core_clk skew / insertion
     - 1.243 / 2.797 ns
     - 0.609 / 2.618 ns
   * - core reset spread
     - 2.258 ns
     - 1.260 ns (replicas left out)
   * - slew / capacitance pins over, slow corner
     - 25 / 43
     - 42 / 49
   * - clock-pin slew
     - 352.5 ps, 2 pins
     - 354.3 ps, 11 pins
   * - drc
     - not finished
     - main rules clean, extra rules not run

Diagnosis
---------

* The setup misses are still the rate loop's: it fills band A, and its paths
  into band B go round the SRAM rows (the worst path has two wire buffers of
  1.0 and 0.4 ns). A placement region fixed the topology but not the loop's
  own timing (runs/place-7.rst). The slew and capacitance misses are mostly on
  the same long nets (rate loop, route FIFO 7, the fhb receiver's stream IDs).
* core_clk's skew is 9 ps over the limit, set by the SRAM clock pins, which
  now arrive last (2.52 ns after the tree).
* In shift mode every insertion delay counts from the scan_clk port, through
  the clock muxes and the shift balance cells, and is 0.3 to 0.7 ns over.
* The extra DRC rules are left out as at a release. A separate
  ``signoff run --only drc`` with them on signoff-2's layout ended after
  3 h 6 min with ``klayout had not finished after 180 minutes`` on extra4; its
  other parts (main rules, extra1, 2, 3 and 5) reported no item, and extra0 had
  not finished either. They have not been run on this layout.
