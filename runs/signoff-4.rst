signoff-4: the sign-off command on the channel layout with fixed clock muxes
============================================================================

The whole flow of commit af39b90 (the channel through the middle rows, the
fitted wire parasitics, shared tie cells and the clock muxes fixed under their
ports) ran from synthesis to GDS in a fresh clone on 7 threads: place-13,
cts-10 and grt-8 (runs/clock-mux-1.rst), detailed routing in 3,955 s and fill,
extraction and GDS in 338 s. The sign-off command then ran on its final layout
with ``signoff run signoff/vyborg_crx.toml -j 3`` (2,516 s), without
``--record`` and outside ``make signoff``, to learn what the layout still
missed while the next run went on. The project's clock check ran on the same
layout with the flow's extracted SPEF.

Two items failed for reasons outside the layout. The committed abstract and
timing models did not exist yet (``rebuilt``), and the repository's limits
lacked the outline goal that the locked limits now hold (``lock``), which
commit d735109 adds.

.. code-block:: text

   PASS  design, size, structure, antenna, equiv, crossings, placement, grid,
         coverage, routing, macros, lvs, power, bench (16 of 16), parasitics,
         corners, rtl, drc (3 of 3), gatesim (16 of 16), ir, constrained,
         exceptions, sdc
   FAIL  electrical   19 of 21 items passed
         fail pending/slew/*: nothing fails under the pending row vyborg_crx:electrical:slew/*: remove the row
         fail pending/capacitance/*: nothing fails under the pending row vyborg_crx:electrical:capacitance/*: remove the row
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.04801 ns (at least 0), axi_araddr[2] to u_regs/rdata_reg[1]$_DFFE_PN0P_/D; 4 of 13661 endpoints miss, by 0.1134 ns in all
   OPEN  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 342.91 ps (at most 150), u_fh_rx_b/active_sid[6]$_DFFE_PN0P_/CLK; 30 of 6572 pins over

What changed against signoff-3
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup, func, slow corner
     - -2.561 ns, 79 endpoints
     - -0.048 ns, 4 endpoints
   * - hold, worst of both modes, fast corner
     - +0.050 ns
     - +0.079 ns
   * - slew and capacitance misses, slow corner
     - 42 and 49
     - none
   * - clock pins over 150 ps at the typical corner
     - 11, worst 354.3 ps
     - 30, worst 342.91 ps
   * - core_clk skew and insertion, func (own check)
     - 0.609 and 2.618 ns
     - 0.494 and 2.197 ns
   * - core reset spread (own check)
     - 1.260 ns
     - 0.474 ns
   * - insertion from scan_clk, shift (own check)
     - 2.964 to 3.411 ns
     - 3.015 to 3.116 ns in core, cfg, fha and fhb, 2.665 ns in air
   * - standard cell area
     - 1,122,320 um2
     - 1,074,199 um2

The rate loop's paths across the SRAM rows, which set signoff-3's miss, now
meet setup. The four remaining misses are register file inputs from the AXI
pins, 48 ps short.

The clock pins over the slew limit hang from branches whose wire goes round an
SRAM row. A fhb_clk branch buffer stands at (1,101, 355) um in band B and
drives four leaf buffers and one flop at y = 858 to 881 um in band A, and one
core_clk leaf at (806, 552) um in the channel drives a history clock gate
at (880, 446) um. The tree builder places these buffers by the sinks' centre
without the rows in its way, and the routed wire then runs round them. The
history clock leaves of routes 0 and 3 and one register file leaf are long for
the same reason.

The shift-mode insertion comes from scan_clk's buf_2 port buffer
(runs/clock-mux-1.rst), which commit 55f536b sizes up. The next run
(signoff-5) repeats this one from the tree stage with that change.
