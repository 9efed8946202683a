signoff-7: SIGNOFF PASS
=======================

``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` in a clone of commit
96a712c gave SIGNOFF PASS at ``vyborg_crx``, and every one of the project's own
checks passed. Synthesis to the final stage were signoff-5's results in that
clone, kept because the content of their inputs had not changed. The ECO stage
(commit d42b943's scripts, the same as 96a712c's) ran on 10 threads in the same
clone in 2,586 s, with the SRAM outputs buffered from 90% of their load limit,
and ``make views`` then wrote the views that 96a712c commits. The make target
then took 26 min 27 s for the views, the sign-off command and the own checks.
The command wrote runs/signoff.csv.

.. image:: signoff-7.png

The ECO
-------

.. code-block:: text

   step           mode   corner     setup       tns   fail      hold       tns   fail   slew    cap fanout
   before         func   slow     -0.151    -0.157      2     0.484     0.000      0      0      2      6
   before         func   fast      3.105     0.000      0     0.068     0.000      0      0      0      6
   Clock pin slew: 52 sinks over 0.13 ns at the slow corner on 13 nets, 13 buffers
   SRAM outputs within 10% of their capacitance limit: 4 buffered
   round func: 52 nets rerouted, 0 router violations, load 219 s, repair 38 s, placement 3 s, global_route 6 s, detailed_route 1095 s, antennas 13 s, fill 7 s
   round shift: hold met at 0.064 ns, no change
   after          func   slow      0.120     0.000      0     0.432     0.000      0      0      0      1
   after          func   fast      3.108     0.000      0     0.057     0.000      0      0      0      1
   after          shift  slow     16.628     0.000      0     0.404     0.000      0      0      0      1
   after          shift  fast     20.528     0.000      0     0.064     0.000      0      0      0      1

The fanout figure of the ECO's report counts antenna diodes, which the sign-off
command does not.

The sign-off command
--------------------

.. code-block:: text

   PASS  lock, rebuilt (3 of 3), design, size, bench (16 of 16), structure,
         antenna, placement, crossings, equiv, coverage, parasitics,
         electrical (19 of 19), slack (42 of 42), grid, corners, macros,
         gatesim (16 of 16), power, mutants, exceptions, constrained,
         clocks (22 of 22), sdc, routing, rtl, ir, lvs, drc (3 of 3), goals
   SIGNOFF PASS vyborg_crx: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_route_msps=122.88 bench_relock_us=17.16 bench_latency_shift_samples=0.11 synth_cells=47697 die_area_um2=3.0434e+06 core_area_um2=3.0133e+06 cell_area_um2=1.0751e+06 wire_length_um=3.1639e+06 power_mw=87.466 period_ns=7.52 setup_slack_ns=0.12034 hold_slack_ns=0.059789 timed_endpoints=30094 exceptions=22 excepted_endpoints=518 max_delays_ns=15.66

Static IR drop is 1.48 mV (0.12%) on VDD and 1.89 mV (0.16%) on VSS. Mutants:
27 of 30 caught in the full draw and 18 of 20 in the control draw, above the
limits. The five survivors are listed in the README as open, since each needs
a better test.

The project's own checks
------------------------

.. code-block:: text

   PASS floorplan
   PASS clocks
   PASS xcheck
   PASS scan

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

The reset arrival spread is 0.577 ns in core_clk and at most 0.193 ns in the
other domains.

What was not run
----------------

* The kit's extra DRC rules, which the command leaves out for a block of over
  10,000 cells (``decks.extra_rules = false``).
* A rebuild of synthesis to the final stage from a clean checkout of this
  commit. Those stages ran in signoff-5's clone under 55f536b, whose stage
  inputs equal 96a712c's by content.
* ``signoff run --release`` and the release record.
