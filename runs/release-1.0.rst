release-1.0: SIGNOFF PASS from a clean checkout
================================================

Release 1.0 is commit 703a4cb. We cloned it into an empty folder with an empty
build folder and ran::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record
   signoff run signoff/vyborg_crx.toml --release -j 12 --out build/signoff-release

Every stage was built in that clone, from synthesis to the ECO, the views, the
sign-off command and the project's own checks. ``make signoff`` exited 0 after
2 h 47 min with SIGNOFF PASS and every own check passing, and the release run
on the same build also gave SIGNOFF PASS. The ``--record`` run left
runs/signoff.csv unchanged, and the three committed views were equal to the
fresh ones byte for byte.

.. image:: release-1.0.png

The picture is the final layout of this run, drawn by flow/picture.tcl from
the ECO variant's 6_final.odb.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 103 s
   * - floorplan and scan replacement
     - 50 s
   * - placement and scan stitching
     - 542 s
   * - clock and reset trees, repair, shift hold
     - 1,053 s
   * - global route and repair
     - 713 s
   * - detailed route
     - 2,901 s
   * - fill, final report, GDS
     - 308 s
   * - ECO on the routed layout
     - 2,559 s
   * - supply feed points and views
     - 2 min 54 s
   * - ``signoff run`` (with ``--record``)
     - 21 min 51 s
   * - own checks
     - 5 min 14 s
   * - ``make signoff`` in all
     - 2 h 47 min 9 s
   * - ``signoff run --release``
     - 22 min 2 s

Every stage ran on 12 threads. The layout before the ECO is the same as
signoff-5's, which ran placement on 7 threads and the later stages on 6. The
synthesized netlist, the final netlist and the final DEF are equal file for
file (the DEF from its fifth line, past the date). After the ECO, which
signoff-7 ran on 10 threads, the final DEF is again equal to signoff-7's, and
the ECO's report differs only in its step times. At this size and with these
settings the flow gave the same layout at 6, 7, 10 and 12 threads.

The ECO
-------

.. code-block:: text

   step           mode   corner     setup       tns   fail      hold       tns   fail   slew    cap fanout
   before         func   slow     -0.151    -0.157      2     0.484     0.000      0      0      2      6
   before         func   fast      3.105     0.000      0     0.068     0.000      0      0      0      6
   round func: 52 nets rerouted, 0 router violations, load 200 s, repair 32 s, placement 2 s, global_route 3 s, detailed_route 1033 s, antennas 8 s, fill 7 s
   round shift: hold met at 0.064 ns, no change
   after          func   slow      0.120     0.000      0     0.432     0.000      0      0      0      1
   after          func   fast      3.108     0.000      0     0.057     0.000      0      0      0      1
   after          shift  slow     16.628     0.000      0     0.404     0.000      0      0      0      1
   after          shift  fast     20.528     0.000      0     0.064     0.000      0      0      0      1

``make signoff``
----------------

.. code-block:: text

   PASS  lock, rebuilt (3 of 3), design, size, bench (17 of 17), structure,
         coverage, equiv, placement, crossings, antenna, parasitics,
         electrical (19 of 19), slack (42 of 42), corners, gatesim (18 of 18),
         grid, macros, power, mutants, constrained, clocks (22 of 22),
         exceptions, sdc, rtl, routing, ir, lvs, drc (3 of 3), goals
   SIGNOFF PASS vyborg_crx: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_route_msps=122.88 bench_relock_us=17.16 bench_latency_shift_samples=0.11 synth_cells=47697 die_area_um2=3.0434e+06 core_area_um2=3.0133e+06 cell_area_um2=1.0751e+06 wire_length_um=3.1639e+06 power_mw=87.466 period_ns=7.52 setup_slack_ns=0.12034 hold_slack_ns=0.059789 timed_endpoints=30094 exceptions=22 excepted_endpoints=518 max_delays_ns=15.66

   PASS floorplan
   PASS clocks
   PASS xcheck
   PASS scan

Static IR drop is 1.48 mV (0.123%) on VDD and 1.89 mV (0.158%) on VSS.
Coverage is 100% of lines and 99.6% of branches (263 of 264; the branch at
crx_rate_loop.v line 424 is not reached). The mutants caught 28 of 30 in the
full draw and 18 of 20 in the control draw. The new ``test=scan_clock`` run
caught the mutant of fhb_clk's clock mux that survived signoff-7. The four
survivors (the output FIFO's write count and the crossbar's stage_valid
without reset, and two faults of the link receivers' enable delay) cannot
change an output while the clocks and resets keep to the specification.
tb/README.rst gives the reason for each.

.. list-table:: own clock check on the final layout (flow extraction, slow corner), ns
   :header-rows: 1

   * - domain
     - func, earliest to latest
     - func skew
     - shift, earliest to latest
   * - core_clk
     - 1.643 to 2.201
     - 0.559
     - 1.828 to 2.387
   * - cfg_clk
     - 1.854 to 2.376
     - 0.523
     - 2.038 to 2.561
   * - fha_clk
     - 1.207 to 1.372
     - 0.165
     - 2.126 to 2.291
   * - fhb_clk
     - 1.514 to 1.932
     - 0.418
     - 1.822 to 2.240
   * - air_clk
     - 1.065 to 1.086
     - 0.021
     - 1.943 to 1.964

The reset arrival spread is 0.577 ns in core_clk (1,551 flops) and at most
0.193 ns in the other domains. The four-state check found no unknown output
in 486 samples after reset, and the scan flush shifted 1,010 cycles through
all ten chains of the final netlist.

``signoff run --release``
-------------------------

.. code-block:: text

   PASS  lock, rebuilt (3 of 3), design, size, bench (17 of 17), structure,
         equiv, coverage, antenna, crossings, placement, parasitics,
         electrical (19 of 19), slack (42 of 42), grid, corners, macros,
         gatesim (18 of 18), power, mutants, clocks (22 of 22), constrained,
         exceptions, sdc, rtl, routing, ir, lvs, drc (3 of 3), goals,
         record (18 of 18)
   drc    note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS vyborg_crx: 31 passed; not applicable: frozen, levels, faults

The release run held the 18 recorded figures to runs/signoff.csv and found
them within their bounds. Its other figures equal those above.

What was not run
----------------

* The kit's extra DRC rules, which the command leaves out for a block of over
  10,000 cells (``decks.extra_rules = false``), and the density rules.
* Inside the SRAMs, which drc and lvs take as the kit's black boxes.
* Scan capture and any test mode other than shift. The ``test=scan_clock``
  run holds scan_en low.
