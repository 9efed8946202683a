scan-1: scan chains and the flush simulation
============================================

The 6,505 scan flops are stitched into the ten chains of the plan by
``flow/scan_stitch.tcl``, which runs as ORFS's POST_GLOBAL_PLACE_SKIP_IO_TCL
hook, after global placement without pins. The script finds each flop's domain
by walking back from its CLK pin through buffers and clock gates to the
domain's clock mux (``u_reset_ctrl/u_clock_mux_<domain>/u_cell``, pin X). The
core_clk flops are cut into six columns of equal count from west to east, and
every chain is ordered as a U-shaped serpentine that starts and ends at the
north side of its area, where the scan pins are. The RTL's constant on each
scan_out reaches the placed netlist as a tie cell of its own. The script
removes it and drives the port from the last flop through a buffer.

The run used the RTL of commit da3db86 (FARROW_ORDER 2) in ``build/flow-scan``
on 4 threads::

    make place FLOW_WORK=build/flow-scan NUM_CORES=4 POST_GLOBAL_PLACE_SKIP_IO_TCL=flow/scan_stitch.tcl
    make -f Makefile -f flow/scan.mk scan-flush FLOW_WORK=build/flow-scan NUM_CORES=4

Chains
------

From ``reports/.../scan_chains.rpt``. The wire column is the Manhattan length
between the flop centres of the chain's links, at the positions before
the final global placement.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
     - wire (um)
     - first flop
     - last flop
   * - 0
     - core_clk
     - 870
     - 15,465
     - u_rate_loop/g_route[5].integ[13]
     - u_rate_loop/g_route[6].integ[10]
   * - 1
     - core_clk
     - 870
     - 16,673
     - u_rate_loop/g_route[2].integ[21]
     - u_rate_loop/g_route[4].integ[25]
   * - 2
     - core_clk
     - 870
     - 16,670
     - u_rate_loop/g_route[1].integ[26]
     - u_route_fifo_1/rd_data[4]
   * - 3
     - core_clk
     - 870
     - 19,123
     - u_route_fifo_0/rd_data[20]
     - u_farrow/live_line[0]
   * - 4
     - core_clk
     - 870
     - 21,593
     - u_xbar/product_valid
     - u_xbar/g_composite[0].low_q[4]
   * - 5
     - core_clk
     - 871
     - 19,909
     - u_xbar/g_composite[0].product_q[5]
     - u_xbar/g_composite[0].sum_i[3]
   * - 6
     - cfg_clk
     - 728
     - 14,307
     - u_regs/g_gain[23].high[0]
     - u_regs/g_gain[18].high[0]
   * - 7
     - fha_clk
     - 202
     - 6,288
     - u_fh_rx_a/port_data[12]
     - u_fh_rx_a/wr_addr[6]
   * - 8
     - fhb_clk
     - 202
     - 8,720
     - u_fh_rx_b/wr_gray[30]
     - u_monitor_fhb/toggle
   * - 9
     - air_clk
     - 152
     - 5,990
     - u_reset_ctrl/u_reset_sync_watch_air/stage1
     - u_air_tx/data_out[1]

The script found 95 synchronizer first stages (the stage1 flops of every
crx_sync and crx_reset_sync, the monitors' toggle synchronizers included), and
none ends a chain. A first stage may start a chain, as in chain 9. Two runs
from the same floorplan gave the same chains.

Flush
-----

``make scan-flush`` writes a flat netlist from ``3_3_place_gp.odb``, reads the
lengths from the chain report and simulates in Icarus with the kit's cell
models and the SRAM model (``-DFUNCTIONAL``). The testbench holds test_mode,
scan_en and rst_n high and the functional clocks low, shifts at 40 ns on
scan_clk for 999 cycles (the longest chain plus 128), and compares every
scan_out with its scan_in delayed by the chain's length, bit for bit. The input
stream repeats 0011 for 32 cycles and then sends a single 1 in 32 cycles, at a
place that moves from block to block and differs between chains.

.. code-block:: text

   chain  length  compared  mismatches
       0     870       130           0
       ...
       5     871       129           0
       6     728       272           0
       9     152       848           0
   SCAN FLUSH PASS: 10 chains, 999 shifts
   netlist build/flow-scan/scan-flush/scan_netlist.v, build 7 s, simulation 66 s

The whole target took 1 min 16 s.

The kit's flop models switch Q in the same time step as CLK. We ran the same
testbench on a netlist with a clock tree, made in a scratch session by
``clock_tree_synthesis`` on the stitched placement (1,256 tree cells, not the
project's tree stage). With the models as shipped, chains 0 to 4 failed (40 to
61 mismatches each), as flops later in the tree took their neighbour's new
value. The flush script therefore compiles a run-time copy of the cell models
in which every flop and latch output has 100 ps of delay. With that copy the
tree netlist passed in all ten chains, and the stitching survived the tree
(the domain walk also found all flops of an unstitched database after the
tree). On the placed netlist without a tree, both model versions pass.

Failing inputs
--------------

To show that the flush sees a broken chain, we tied the SCD pin of
``u_farrow/g_part[1].g_step[0].high[11]``, 436 flops before scan_out[3], to 0
in a copy of the netlist. The run failed on chain 3 alone and exited 1:

.. code-block:: text

   chain 3: first mismatch at shift 871, scan_out 0, expected 1
       3     870       130          34
   SCAN FLUSH FAIL: chain 3

A missing database, a missing chain report, a report line that can't be read
and a missing tool each stop the script with ``SCAN FLUSH FAIL`` and exit 1.
In a scratch session a flop cut from its clock stopped the stitching with
``scan: 1 scan flops on no known clock tree``.

Effect on placement
-------------------

Against an unstitched placement of the same RTL with the same settings, from
``3_3_place_timing.rpt`` and the global placement log (slow corner, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - 
     - unstitched
     - stitched
   * - core_clk WNS (ns)
     - -0.308
     - -0.545
   * - core_clk TNS (ns)
     - -1.89
     - -13.33
   * - core_clk failing endpoints
     - 20
     - 71
   * - worst hold, air_clk (ns)
     - -0.368
     - -0.355
   * - HPWL (m)
     - 1.86
     - 2.07
   * - design area (um2, SRAMs included)
     - 1,667,766
     - 1,667,100

The chains add about 11% of wire length, and core_clk at placement moves
from inside the 5% (0.38 ns) that this stage allows to 0.165 ns beyond it. The
worst path (u_farrow/route_line[26] to the crossbar) has the scan link on its
start flop, but we have not separated the link's load from the different
placement. The remaining clocks keep positive setup slack.

Not checked
-----------

* The early sign-off on the stitched placement fails ``constrained`` in func
  mode, because scan_in and scan_out now reach flops and have no delay in
  ``constraints/func.sdc``. The shift mode passes, and so do the lock, sdc
  and exceptions checks:

  .. code-block:: text

     FAIL  constrained  17 of 19 items passed, 108 s
             fail input_delay/func: 10 inputs have no set_input_delay: scan_in[0], scan_in[1], ...
             fail output_delay/func: 10 outputs have no set_output_delay: scan_out[0], scan_out[1], ...

* Shift-mode setup and hold of the chain links with a real tree and
  parasitics were not run. The links have no logic, so hold after the tree is
  the risk.
* The flush ran on the placed netlist and on a scratch tree netlist. The
  routed and final netlists do not exist yet with chains.
* The errors for a chain that ends on a first stage and for an open SCD or SCE
  were not triggered, because the ordering moves first stages off the end and
  every scan flop is stitched. They stand as backstops.
* The flush is zero-delay and functional. Capture, coverage and ATPG are not
  part of it.
