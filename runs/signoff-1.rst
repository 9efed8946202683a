signoff-1: routed layout and a partial sign-off run
===================================================

The first routed layout of the block. It is not a whole sign-off run, and the
design is not signed off.

How it was made
---------------

Detailed routing in ``make route`` (build/flow-route, commit cb1fc08, RTL of
c003436) reached 0 violations in 33 minutes, found 103 antenna violations,
put in 185 diodes and routed again. Its next antenna check left one violation,
and the second round of ``repair_antennas`` was then stopped, because every
antenna pass spends about 27 minutes on one thread. gdb on the running process
showed it in ``ant::AntennaChecker::Impl::checkAntennas`` and
``grt::RepairAntennas::checkAntennaViolations``. The cause is scan_en, which
reaches 6,680 pins with no buffer: the resizer leaves a net under case analysis
alone (``GRT-0281 Net scan_en has a large fanout of 6680 terminals``).

The layout that the checks below read was routed from the same global route in
a scratch worktree of cb1fc08 on 6 threads, by ORFS's own targets with
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, then filled, extracted
and streamed (``do-6_1_fill ... do-6_report do-gds``). That setting is not in
the committed flow, so ``make`` does not rebuild this exact layout.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16037.
   [INFO DRT-0199]   Number of violations = 2025.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 103 net violations.
   Design area 1757499 um^2 58% utilization.

Sign-off, part of the checks
----------------------------

``signoff run signoff/vyborg_crx.toml --only structure,crossings,equiv,rtl,size,
gatesim,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,goals -j 8`` on that layout:

.. code-block:: text

   PASS  size, structure, equiv, placement, crossings, parasitics, corners, grid,
         rtl, macros, gatesim (16 of 16), power, constrained, exceptions, sdc,
         routing, ir
   FAIL  electrical   1 of 19 items passed
   FAIL  slack        37 of 42 items passed
   FAIL  clocks       19 of 22 items passed
   FAIL  goals        (the bench figures are not measured in a run without bench)
   figures: power_mw=86.78 ir_drop_pct=0.1835 setup_slack_ns=-4.7584 hold_slack_ns=-0.158
            clock_latency_ns=3.028 clock_skew_ns=1.955 clock_slew_ps=271.9 router_violations=0

The misses, with the sign-off's own lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.7584 ns, u_rate_loop/s1_rd[2]$_DFF_P_/Q to
        u_rate_loop/rd_addr[40]$_DFFE_PN0P_/D; 114 of 13659 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.15799 ns, u_history_a/g_route[1].history[16]$_DFF_P_/Q to
        u_history_a/g_route[0].history[55]$_DFF_P_/SCD; 55 of 13572 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.066907 ns, 4 of 13572 endpoints miss
   fail slew/func/slow_1p08V_125C: 6765 pins over; worst .../SCE 293.1 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 74 pins over; worst u_route_fifo_0/rd_valid$_DFF_PN0_/Q 505.6 fF
   fail fanout/func/slow_1p08V_125C: clkbuf_1_0_0_clk_air/X 16 (at most 8), clkbuf_1_1_0_clk_air/X 16
   fail slew/func/typ_1p20V_25C: 271.9 ps (at most 150), u_history_a/g_route[2].history[18]$_DFF_P_/CLK
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3699 ns (at most 1.2), 41 of 866 port registers over

The slew misses on 6,765 SCE pins are scan_en again. The static drop is
2.2 mV (0.18%) on VDD and 1.57 mV on VSS with the feed points at the chip top's
TopMetal2 crossings, at a power of 86.8 mW.

A second run with ``--only drc,lvs,antenna`` (3 threads) reported
``FAIL antenna: 103 nets break an antenna rule`` (for example air_clk on Metal4
at the air clock mux, ratio 662 against 200). Its drc and lvs had not finished
when this record was written, and lock, design, bench, coverage, mutants and
record were not part of either run (CI runs the first five).

The project's own checks on this layout
---------------------------------------

.. code-block:: text

   scan flush (tests/scan/run_flush.sh on 6_final.odb): SCAN FLUSH PASS, 10 chains, 1010 shifts
   four-state reset check (make xcheck on 6_final.v):   XCHECK FAIL 486 of 486 samples had an unknown output
   check_clocks func (6_final.spef, slow corner):
     FAIL skew/core          0.709 ns over 5296 sinks (2.308 to 3.017), limit 0.6
     FAIL insertion/core     3.017 ns, limit 2.7
     FAIL insertion/cfg      2.840 ns, limit 2.7
     FAIL reset_spread/core_clk  2.644 ns over 1555 flops, limit 1.0
   check_clocks shift: core_clk 0.709 ns / 3.657 ns, cfg_clk and fhb_clk insertion over 2.7 ns

The four-state check read unknown bits at every sample after reset on the final
netlist, where it passed on the synthesized one (runs/xcheck-1.rst). The record
first named two tdm_data bits. They were scan_out[2] and scan_out[5], misread
because of the testbench's padded vector (runs/xcheck-2.rst). The core reset's
spread grew from 0.868 ns at global route to 2.644 ns with extracted parasitics.

Diagnosis and next steps
------------------------

* scan_en needs a buffer tree, built like the reset trees, ahead of the clock
  tree. That removes the slew misses and the slow antenna passes, so antenna
  repair can run in the flow again.
* The setup miss on rd_addr[40] grew from -1.867 ns at global route to
  -4.758 ns: the net from the rate loop to route 5's read address register is
  long and unbuffered.
* core_clk's tree: 400 um repeater spacing (insertion 2.638 ns at global route
  in a trial), the root buffer beside the mux and no delay buffers between the
  mux and the subtree roots (runs/grt-2.rst).
* air_clk's two branch buffers drive 16 sinks each, over the fanout limit of 8.
