release-1.1: SIGNOFF PASS in func, shift and capture from a clean checkout
==========================================================================

Release 1.1 is commit 48a7b97. It adds the scan capture mode to release 1.0
(commit 703a4cb): constraints/capture.sdc in sign-off, a capture hold round in
the ECO with a report of capture hold by pair of domains, the clock check in
three modes, the capture boundary SDC in the views and the scan capture
simulation among the own checks. The RTL did not change. We cloned the commit
into an empty folder with an empty build folder and ran::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record
   signoff run signoff/vyborg_crx.toml --release -j 12 --out build/signoff-release

``make signoff`` exited 0 after 2 h 37 min with SIGNOFF PASS and every own
check passing, and the release run on the same build also gave SIGNOFF PASS.
The three committed views were equal to the fresh ones byte for byte. The
``--record`` run changed two figures of runs/signoff.csv, both from the new
mode: the timed endpoints (30,094 to 43,853) and the exceptions (22 to 24,
the capture mode's two case analyses).

.. image:: release-1.1.png

The picture is the final layout of this run, drawn by flow/picture.tcl from
the ECO variant's 6_final.odb. It is equal to release 1.0's picture.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 89 s
   * - floorplan and scan replacement
     - 51 s
   * - placement and scan stitching
     - 440 s
   * - clock and reset trees, repair, shift hold
     - 965 s
   * - global route and repair
     - 617 s
   * - detailed route
     - 2,513 s
   * - fill, final report, GDS
     - 282 s
   * - ECO on the routed layout (func, shift and capture rounds, reports)
     - 2,679 s
   * - supply feed points and views
     - 1 min 57 s
   * - ``signoff run`` (with ``--record``)
     - 19 min 0 s
   * - own checks
     - 9 min 17 s
   * - ``make signoff`` in all
     - 2 h 37 min 30 s
   * - ``signoff run --release``
     - 18 min 36 s

The run shared the machine with a CI run on 3 threads for its first 10
minutes. The synthesized netlist, the final netlists before and after the ECO
and both final DEF files (from their sixth line, past the date) are equal to
release 1.0's, so the capture mode left the layout as it was.

The ECO
-------

.. code-block:: text

   step           mode    corner     setup       tns   fail      hold       tns   fail   slew    cap fanout
   before         capture slow     16.342     0.000      0     0.478     0.000      0      0      2      6
   before         capture fast     20.442     0.000      0     0.068     0.000      0      0      0      6
   round func: 52 nets rerouted, 0 router violations, load 165 s, repair 31 s, placement 2 s, global_route 3 s, detailed_route 1067 s, antennas 12 s, fill 6 s
   round shift: hold met at 0.064 ns, no change
   round_shift    capture slow     16.628     0.000      0     0.404     0.000      0      0      0      1
   round_shift    capture fast     20.528     0.000      0     0.064     0.000      0      0      0      1
   round capture: hold met at 0.064 ns, no change
   after          func    slow      0.120     0.000      0     0.432     0.000      0      0      0      1
   after          func    fast      3.108     0.000      0     0.057     0.000      0      0      0      1
   after          shift   slow     16.628     0.000      0     0.404     0.000      0      0      0      1
   after          shift   fast     20.528     0.000      0     0.064     0.000      0      0      0      1
   after          capture slow     16.628     0.000      0     0.404     0.000      0      0      0      1
   after          capture fast     20.528     0.000      0     0.064     0.000      0      0      0      1

Capture hold by pair of domains, fast corner, from the stage's reports
(6_eco_capture_before.rpt and 6_eco_capture_after.rpt, equal to those of
runs/capture-hold-1.rst). No endpoint fails before or after the ECO.

.. list-table::
   :header-rows: 1

   * - pair
     - before the ECO (ns)
     - after (ns)
   * - fha_clk to core_clk (37 endpoints)
     - +0.208
     - +0.208
   * - air_clk to core_clk (2)
     - +0.225
     - +0.227
   * - cfg_clk to core_clk (83)
     - +0.252
     - +0.251
   * - fhb_clk to core_clk (37)
     - +0.267
     - +0.270
   * - cfg_clk to fha_clk (4)
     - +0.340
     - +0.340
   * - cfg_clk to fhb_clk (12, 9)
     - +0.173
     - +0.223
   * - core_clk to cfg_clk (7)
     - +0.318
     - +0.319
   * - core_clk to air_clk (25)
     - +0.572
     - +0.569
   * - within one domain, worst (core_clk, 10,514)
     - +0.068
     - +0.071
   * - inputs, worst (into cfg_clk)
     - +0.184
     - +0.064
   * - outputs, worst (from air_clk)
     - +0.169
     - +0.171

``make signoff``
----------------

.. code-block:: text

   PASS  lock, rebuilt (3 of 3), design, size, bench (17 of 17), structure,
         coverage, equiv, crossings, placement, antenna, grid, macros,
         gatesim (18 of 18), parasitics, electrical (28 of 28), power,
         slack (63 of 63), corners, mutants, constrained, clocks (27 of 27),
         exceptions, sdc, rtl, routing, ir, lvs, drc (3 of 3), goals
   SIGNOFF PASS vyborg_crx: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_route_msps=122.88 bench_relock_us=17.16 bench_latency_shift_samples=0.11 synth_cells=47697 die_area_um2=3.0434e+06 core_area_um2=3.0133e+06 cell_area_um2=1.0751e+06 wire_length_um=3.1639e+06 power_mw=87.466 period_ns=7.52 setup_slack_ns=0.12034 hold_slack_ns=0.059789 timed_endpoints=43853 exceptions=24 excepted_endpoints=518 max_delays_ns=15.66

   PASS floorplan
   PASS clocks
   PASS xcheck
   PASS scan
   PASS capture-place
   PASS capture-final

The command's slack figures per mode: func setup +0.120 ns (slow) and hold
+0.060 ns (fast); shift and capture setup +16.628 ns (slow) and hold
+0.064 ns (fast), +0.404 ns (slow). The two test modes give the same figures
because the scan flop's D checks carry no condition on scan_en
(runs/capture-hold-1.rst). Static IR drop, coverage and the mutants are as in
release 1.0: 1.48 mV (0.123%) on VDD and 1.89 mV (0.158%) on VSS, 100% of
lines and 99.6% of branches, 28 of 30 and 18 of 20 mutants caught, with the
same four survivors (tb/README.rst).

.. list-table:: own clock check on the final layout (flow extraction, slow corner), ns
   :header-rows: 1

   * - domain
     - func, earliest to latest
     - func skew
     - shift and capture, earliest to latest
     - shift and capture skew
   * - core_clk
     - 1.643 to 2.201
     - 0.559
     - 1.828 to 2.387
     - 0.559
   * - cfg_clk
     - 1.854 to 2.376
     - 0.523
     - 2.038 to 2.561
     - 0.523
   * - fha_clk
     - 1.207 to 1.372
     - 0.165
     - 2.126 to 2.291
     - 0.165
   * - fhb_clk
     - 1.514 to 1.932
     - 0.418
     - 1.822 to 2.240
     - 0.418
   * - air_clk
     - 1.065 to 1.086
     - 0.021
     - 1.943 to 1.964
     - 0.021

In the test modes the check prints the arrivals between domains, 1.822 to
2.561 ns (0.739 ns apart), with means from 1.954 ns (air_clk) to 2.264 ns
(fha_clk). The reset arrival spread in func is 0.577 ns in core_clk (1,551
flops) and at most 0.193 ns in the other domains. In the test modes every
reset pin of a functional flop is held constant, so there is no spread to
measure. The four-state check found no unknown output in 486 samples after
reset, the scan flush shifted 1,010 cycles through all ten chains of the
final netlist, and the scan capture simulation compared 6,308 of 6,572 flops
with no mismatch on the stitched placement and on the final netlist (264
listed, runs/scan-capture-1.rst).

``signoff run --release``
-------------------------

.. code-block:: text

   PASS  lock, rebuilt (3 of 3), design, size, bench (17 of 17), structure,
         equiv, placement, crossings, coverage, antenna, grid, parasitics,
         electrical (28 of 28), gatesim (18 of 18), slack (63 of 63), power,
         macros, corners, mutants, constrained, clocks (27 of 27), exceptions,
         sdc, routing, rtl, ir, lvs, drc (3 of 3), goals, record (18 of 18)
   drc    note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS vyborg_crx: 31 passed; not applicable: frozen, levels, faults

The release run held the 18 recorded figures to the runs/signoff.csv that the
``--record`` run had just written, and found them within their bounds.

What was not run
----------------

* The kit's extra DRC rules, which the command leaves out for a block of over
  10,000 cells (``decks.extra_rules = false``), and the density rules.
* Inside the SRAMs, which drc and lvs take as the kit's black boxes.
* The capture simulation's gaps (runs/scan-capture-1.rst): one pattern, no
  timing, and the SRAM read registers not compared.
