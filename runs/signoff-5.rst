signoff-5: the scan_clk port buffer sized up, and a second repair at global route
================================================================================

This run repeats signoff-4 from the tree stage under commit 55f536b, on 6
threads, with signoff-4's placement: the scan_clk port buffer is a buf_16, and
design and timing are repaired once more on the final global route. The tree
stage took 1,134 s, global route 972 s, detailed routing 5,149 s and fill,
extraction and GDS 335 s. ``make views`` then wrote the views, and the sign-off
command ran on the final layout with the fresh abstract and timing models in
place of committed ones (``signoff run -j 6``, 1,723 s, under d735109, whose
flow files are 55f536b's).

.. code-block:: text

   SIGNOFF FAIL vyborg_crx (not signed off): 27 passed; failed: electrical, record; open: slack, clocks; not applicable: frozen, levels, faults
   fail setup/func/slow_1p08V_125C: -0.15166 ns (at least 0), axi_awaddr[3] to u_regs/g_gain[15].u_gate_low/u_cell/GATE; 2 of 13661 endpoints miss, by 0.1589 ns in all
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_route_fifo_3/u_sram/u_macro/B_DOUT[7] 71.01 fF (at most 64), u_route_fifo_0/u_sram/u_macro/B_DOUT[21] 67.56 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 405.79 ps (at most 150), u_fh_rx_b/active_sid[6]$_DFFE_PN0P_/CLK; 33 of 6572 pins over

``record`` failed because runs/signoff.csv still holds signoff-3's figures,
and the goals, including the outline, passed.

.. list-table:: own clock check on the final layout (flow extraction, slow corner), ns
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - core_clk skew, both modes
     - 0.494
     - 0.610
   * - insertion, func: core, cfg, fha, fhb, air
     - 2.197, 2.125, 1.408, 1.940, 1.098
     - 2.254, 2.109, 1.376, 1.990, 1.086
   * - insertion from scan_clk, shift: core, cfg, fha, fhb, air
     - 3.116, 3.042, 3.109, 3.015, 2.665
     - 2.440, 2.293, 2.295, 2.298, 1.964

The port buffer took 0.7 ns off every shift-mode insertion, and all of them
now meet 2.7 ns. core_clk's skew came out 10 ps over its limit. Which sinks
set it was not read out for this run. Global route ended at +0.048 ns on core_clk, and the routed layout
missed setup by 0.152 ns at two register file clock gate enables from the AXI
pins. The SRAM read data pins over their load limit are the first of their
kind. The ECO stage (runs/eco-1.rst) got steps of its own for the clock pin
slew and the SRAM outputs, and the next run applies it to this layout.
