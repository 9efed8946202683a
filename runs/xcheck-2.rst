xcheck-2: four-state check after scan stitching
===============================================

On the first routed layout the four-state check failed at every sample
(runs/signoff-1.rst). That layout's netlist was not kept, so the cause was found
on a netlist written from the same global route (5_1_grt.odb of cb1fc08), which
has the same clock trees, chains, reset trees and hold buffers. It fails the
same way:

.. code-block:: text

   XCHECK FAIL 486 of 486 samples had an unknown output

The unknown bits are scan_out[5] and scan_out[2], not tdm_data. The testbench
declared an 81-bit vector for a 56-bit concatenation, so every printed line
began with 25 padding zeros and the bits were read at the wrong places.

In functional mode each scan_out shows the last flop of its chain. Chain 2 ends
on u_route_fifo_0's rd_data[19], which holds SRAM read data, and chain 5 on a
crossbar accumulator bit. Neither has a reset, by design, and with the fronthaul
inputs held at zero the SRAM is never read, so rd_data stays unknown. The
synthesized netlist passed only because synthesis ties every scan_out low and
the chains are stitched later in the flow.

Fix
---

scan_out is no longer among the checked outputs, and the vector is sized to
the 77 bits that are: tdm_data, tdm_sid, tdm_valid, tdm_frame and every AXI
output, the whole of axi_rdata included (it had been bit 0 alone). The scan
ports are exercised in shift mode by the scan flush instead.

.. list-table::
   :header-rows: 1

   * - netlist
     - before
     - after
   * - synthesized (1_2_yosys.v)
     - PASS
     - PASS 486 samples
   * - global route (5_1_grt.odb, written with write_verilog)
     - FAIL 486 of 486
     - PASS 486 samples

Seen to fail with the new testbench: a copy of the synthesized netlist with
u_air_tx's rst_n tied to 1'b1 gives

.. code-block:: text

   XCHECK unknown output at 451.2 ns: 00000000000000000000000000000000xxx0110001000...
   XCHECK FAIL 486 of 486 samples had an unknown output

with tdm_sid and tdm_valid unknown. The final netlist with antenna diodes and
fill was not simulated here. Those cells have no outputs, so they cannot change
the result, and the check runs on the final netlist in ``make signoff``.

If the chip top wants scan_out known in functional mode too, the stitching
can end every chain on a flop with a reset. That was not done.
