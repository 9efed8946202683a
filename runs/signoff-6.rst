signoff-6: the ECO on signoff-5's layout, and the first make signoff with every own check passing
===============================================================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clone of commit
4af8345. Synthesis to the final stage were signoff-5's results in that clone,
kept because their inputs' content had not changed; the ECO stage
(``make eco``, commit f6d9dc0's scripts, the same as 4af8345's) ran there on 6
threads in 3,162 s, and the views, the sign-off command (1,410 s on 8 threads)
and the project's own checks followed. The command wrote runs/signoff.csv. The
design is not signed off.

.. image:: signoff-6.png

The ECO
-------

.. code-block:: text

   step           mode   corner     setup       tns   fail      hold       tns   fail   slew    cap fanout
   before         func   slow     -0.151    -0.157      2     0.484     0.000      0      0      2      6
   before         func   fast      3.105     0.000      0     0.068     0.000      0      0      0      6
   Clock pin slew: 52 sinks over 0.13 ns at the slow corner on 13 nets, 13 buffers
   SRAM outputs over their capacitance limit: 2 buffered
   round func: 48 nets rerouted, 0 router violations, load 201 s, repair 46 s, placement 3 s, global_route 4 s, detailed_route 1744 s, antennas 24 s, fill 10 s
   round shift: hold met at 0.071 ns, no change
   after          func   slow      0.120     0.000      0     0.467     0.000      0      0      0      1
   after          func   fast      3.108     0.000      0     0.071     0.000      0      0      0      1
   after          shift  slow     16.628     0.000      0     0.439     0.000      0      0      0      1
   after          shift  fast     20.528     0.000      0     0.071     0.000      0      0      0      1

The sign-off command
--------------------

.. code-block:: text

   SIGNOFF FAIL vyborg_crx (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt; not applicable: frozen, levels, faults, record
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row vyborg_crx:slack:setup/func/slow_1p08V_125C: remove the row
   fail pending/slew/*: nothing fails under the pending row vyborg_crx:clocks:slew/*: remove the row
   fail pending/slew/*: nothing fails under the pending row vyborg_crx:electrical:slew/*: remove the row
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_route_fifo_7/u_sram/u_macro/B_DOUT[17] 64.95 fF (at most 64)
   fail views/vyborg_crx_slow.lib: 4 entries differ from build/views/vyborg_crx_slow.lib: vyborg_crx/rst_n/timing/related_pin (core_clk against fha_clk), ...

Setup, hold, slew, clock pin slew, recovery and removal are met in both modes
at every corner, with setup at +0.120 ns and hold at +0.071 ns. Three misses
are left:

* The pending rows of signoff-3's setup, slew and clock pin slew misses,
  which nothing fails under any more. They are removed.
* One SRAM read data pin at 64.95 fF against 64 fF. The ECO's own extraction
  had it just under the limit after the reroute, so it was not buffered. The
  ECO now buffers every SRAM output from 90% of its limit.
* The committed timing models, written by ``make views`` on the same layout
  before this run, differ from the fresh ones only in the order of rst_n's
  checks against core_clk and fha_clk. The model writer's order changed
  between two sessions on one database, so the views now sort each pin's
  timing groups.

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
     - 1.854 to 2.346
     - 0.492
     - 2.038 to 2.530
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

The core reset's arrival spread is 0.577 ns, and the other domains' at most
0.193 ns. Static IR drop is 1.48 mV (0.12%) on VDD and 1.89 mV (0.16%) on VSS
at 87.46 mW. Mutants: 27 of 30 caught in the full draw and 18 of 20 in the
control draw, which pass the limits, and the five survivors are listed in the
README as open. The kit's extra DRC rules are not run, as the command does
for a block of over 10,000 cells.

Not run: the extra DRC rules, and a clean-checkout rebuild of synthesis to the
final stage under this commit, whose results were reused by content.
