signoff-2: the first whole sign-off run
=======================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
998819b with an empty build folder. Synthesis, floorplan and placement ran once
under 7923258, whose stage inputs are the same, and the run was then restarted
from the tree stage under 998819b because the scan enable tree took over 20
minutes (see below). Every later stage, the sign-off command and the project's
own checks ran from that clone. The design is not signed off.

.. image:: signoff-2.png

What changed since signoff-1
----------------------------

* scan_en gets a buffer tree before the clock tree (1,609 buffers, fanout 8).
  Built from the leaves up, every insert_buffer rebuilt the Steiner tree of the
  remaining 6,679-pin net (``est::EstimateParasitics::updateParasitics`` in
  gdb), so the tree is built from the top down, in 14 s.
* Antenna repair runs again at global route (79 and 7 diodes, then
  ``ANT-0002 Found 0 net violations``) and after detailed routing (one net, then
  none).
* 400 um between trunk repeaters, a buf_16 behind each of the core_clk and
  cfg_clk muxes in place of the tree builder's delay buffers, branch buffers
  with more than 8 loads split, and delay cells on scan_clk into the link and
  air muxes in shift mode.
* Registers that drive only SRAM inputs move next to their data drivers
  (6 moved), and design repair keeps 20% slew and capacitance margin.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree (with reset and scan enable trees, shift balance and hold)
     - 1,171 s
     - core_clk insertion 2.369 ns, skew 0.787 ns; setup +0.189 ns
   * - global route
     - 661 s
     - overflow 0; core_clk setup -0.609 ns (25 endpoints), insertion 2.596 ns
   * - detailed route
     - 2,107 s
     - 0 violations, 0 antenna violations after one repair round
   * - fill, extraction, GDS
     - 374 s
     - design area 1,776,497 um2 (59%)

The sign-off command
--------------------

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), placement, antenna,
         equiv, crossings, parasitics, corners, coverage, grid, power, macros,
         gatesim (16 of 16), routing, rtl, constrained, exceptions, sdc,
         mutants, ir, lvs
   FAIL  electrical   11 of 19 items passed
   FAIL  slack        38 of 42 items passed
   FAIL  clocks       20 of 22 items passed

The misses, in the command's own words:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.7451 ns, u_rate_loop/s1_freq[0]$_DFF_P_/Q to
        u_rate_loop/rd_addr[40]$_DFFE_PN0P_/D; 30 of 13662 endpoints miss, by 12.26 ns in all
   fail hold/func/fast_1p32V_m40C: -0.011249 ns, u_rate_loop/rd_addr[35]$_DFFE_PN0P_/Q to
        u_route_fifo_4/u_sram/u_macro/B_ADDR[3]; 3 of 13572 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.013778 ns, u_fh_rx_a/wr_gray[33]$_DFF_PN0_/Q to
        u_route_fifo_3/u_sync_write/stage1[6]$_DFF_PN0_/D; 2 of 13659 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.08044 ns, u_fh_rx_b/wr_gray[24]$_DFF_PN0_/Q to
        u_route_fifo_6/u_sync_write/stage1[6]$_DFF_PN0_/D; 23 of 13659 endpoints miss
   fail slew/func/slow_1p08V_125C: 25 pins over; worst u_monitor_fhb/toggle$_DFF_PN0_/RESET_B
        3.123 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 43 pins over; worst u_route_fifo_2/rd_valid$_DFF_PN0_/Q
        422.8 fF (at most 300), u_reset_ctrl/u_reset_sync_watch_fhb/stage2$_DFF_PN0_/Q 406.5 fF
   fail slew/func/typ_1p20V_25C (clocks): 352.52 ps (at most 150),
        u_history_a/g_route[2].history[18]$_DFF_P_/CLK; 2 of 6572 pins over

The same slew and capacitance misses stand in shift mode, and fewer
capacitance misses at the typical and fast corners. The static drop is 2.04 mV
(0.17%) on VDD and 1.42 mV (0.12%) on VSS at 84.6 mW, with the feed points at
the chip top's TopMetal2 crossings. The bench printed route_msps 122.88,
relock_us up to 17.20 and latency_shift_samples up to 0.12.

The project's own checks
------------------------

.. code-block:: text

   PASS floorplan    (utilization 52.91%, outline 1.800:1, regions at most 54.2%, ten chains)
   PASS xcheck       XCHECK PASS 486 samples, no unknown output after reset
   PASS scan         SCAN FLUSH PASS: 10 chains, 1010 shifts
   FAIL clocks       skew/core 1.243 ns over 5296 sinks (1.553 to 2.797), limit 0.6
                     insertion/core 2.797 ns, limit 2.7
                     reset_spread/core_clk 2.258 ns over 1555 flops, limit 1.0

Every other domain meets skew, insertion and reset spread (cfg_clk 0.340 and
2.185 ns, fhb_clk 0.411 and 1.881 ns, reset spread at most 0.741 ns).

Diagnosis
---------

* Setup on rd_addr[40] improved from -4.758 to -2.745 ns but is the same path.
  The rate loop is placed in band A, and the read address registers of
  routes 4 to 7 stand at their SRAMs in band B, so the last gates before them
  drive a wire across the A-mid and B-mid rows, where no buffer can stand.
  Only 6 registers were moved, because the others also feed the rate loop's
  own increment logic, which the rule leaves out. The rate loop needs a region
  in the east region's west side (as the plan places it), or the registers and
  their increment logic must move together.
* core_clk's skew of 1.243 ns comes from its earliest sinks at 1.553 ns. The
  rule that removed chains of delay buffers also removed the ones that delayed
  the SRAM branch, so the macro clock pins now arrive early. Only the delay
  buffers on the mux output should go.
* The watch reset synchronizers moved to their domains with the monitors'
  toggle flops, but the gate between them (u_reset_ctrl/_34_, which the
  report names as the slew source) stayed with the reset control, so both of
  its nets are long. They have one load each, below the reset tree rule's 16
  sinks, and nothing else buffers them. This is read from the report's pin
  names; the placement was not inspected. rd_valid of route FIFO 2 drives
  423 fF, and its loads were not examined.
* The shift-mode hold repair after the tree reached +0.100 ns with placement
  parasitics. The later stages repair functional mode only, and the link write
  pointers into core_clk's synchronizers lost that margin after routing. The
  link trees were already 0.06 to 0.13 ns later than core_clk's in shift mode
  and got no delay cells, so the shift balance did not cause it.
* Two history clock pins see 352 ps of slew at the typical corner, behind a
  clock gate's output.

Hand-off views
--------------

``make views`` on the same layout wrote GDS, netlist, SPEF, the abstract LEF and
one timing model per corner, each corner in a session of its own. As a check
that the corners did not mix, tdm_valid's clock-to-output table starts at
2.877 ns in the slow model and 1.244 ns in the fast one. They are views of a
layout that is not signed off.

Not run or not finished
-----------------------

The drc check had not ended when this record was written, 2 h 18 min after it
started. Six of its eight deck parts had finished with no item
(front, back, wells, extra1, extra2, extra3 and extra5 reports empty), and
extra0 and extra4 were still running on one thread each. The checks after it
(goals, record) and the command's verdict were therefore not seen, and
runs/signoff.csv was not written. The project's own checks were run on the
same layout with ``make own-checks`` while drc ran.

Next: a region for the rate loop, the delay-buffer rule, reset and rd_valid
buffering, and a scripted hold ECO on the routed database.
