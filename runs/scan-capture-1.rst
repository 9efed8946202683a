scan-capture-1: the capture simulation on release 1.0's netlists
=================================================================

tests/capture/run_capture.sh loads all ten chains of a gate netlist, gives one
scan_clk pulse with scan_en low and unloads, and compares every captured bit
with the RTL. The chain order is traced from the database under test, from
each scan_in port through buffers and inverters to each flop's scan input,
and checked against the chain report's lengths and end flops. Each flop is
mapped to its RTL register by name, the RTL registers are set to the loaded
bits, and the RTL is clocked once in test mode. The pattern (a seed per chain
and the values held on every data input) is tests/cases/capture_pattern.txt.

We ran it on release 1.0's stitched placement (3_3_place_gp.odb) and on its
final layout after the ECO (6_final.odb), both with 4 threads for OpenROAD.
``make own-checks`` runs the same two.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched placement
     - final layout
   * - chains, flops (traced and in the report)
     - 10, 6,572
     - 10, 6,572
   * - compared
     - 6,308 (1,871 changed by the capture)
     - 6,308 (1,871 changed)
   * - listed: SRAM read registers
     - 256
     - 256
   * - listed: write pointer synchronizer first stage, bit 8
     - 8
     - 8
   * - mismatches
     - 0
     - 0
   * - time
     - 1 min 48 s
     - 2 min 11 s

The first run gave 118 mismatches. The kit has no flop with an asynchronous
set, so synthesis builds each register that resets to 1 (``$_DFF_PN1_``,
``$_DFFE_PN1P_``) from a flop that resets to 0, with inverters on D and Q.
Those 47 flops hold the inverse of their RTL register. The test loaded them
without the inversion, which set the clock monitors' lost flags and the air
hold flag wrongly, and the errors spread from there. The test now inverts
those flops when it sets the RTL state and when it compares. The netlist was
not changed.

Bad inputs
----------

An inverted expectation for one flop (``CAPTURE_INVERT``), exit 1:

.. code-block:: text

   mismatch: chain 0 position 0 u_rate_loop/g_route[6].integ[15]$_DFF_PN0_: netlist 1, RTL 0, loaded 1
   SCAN CAPTURE FAIL: 10 chains, 6572 flops, 6308 compared, 264 listed, 1 mismatches

A copy of the stitched placement with an inverter in front of one crossbar
gain flop's D pin (tests/cases/capture_bad_logic.tcl), exit 1:

.. code-block:: text

   mismatch: chain 3 position 880 u_xbar/g_composite[0].gain[7]$_DFF_P_: netlist 1, RTL 0, loaded 0
   SCAN CAPTURE FAIL: 10 chains, 6572 flops, 6308 compared, 264 listed, 1 mismatches

A copy with inverters on chain 9's scan_in link and chain 8's scan_out link
(tests/cases/capture_inverted_links.tcl) passed, so the inversion handling of
the trace is used at least once. A missing database, an unreadable report
line, a chain length that differs from the report and a bad pattern line each
stop the test with a failure.

What is not compared
--------------------

- The 256 SRAM read registers. They capture the macro's output, which no chain
  sets. The SRAMs themselves are not tested.
- The first stage of bit 8 of each route's write pointer synchronizer. It is
  fed by wr_gray's top bit, which synthesis merged into wr_addr's flop, so the
  RTL leaves it unknown.
- Of the 242 RTL register bits without a flop, 106 take their value from a
  Yosys synthesis of the RTL that the test runs itself (constants and merged
  registers), and 136 stay unknown (the Farrow's loop variable index, which
  drives no logic, and the eight wr_gray bits above).
- The polarity of the 47 reset-to-1 flops is taken from their name suffix.
- One pattern and one capture cycle, without timing: hold between the domains
  in the capture cycle is left to static timing (runs/capture-hold-1.rst).
  Primary outputs are not observed, the clock gate latches are not on a chain,
  and no check ties each chain's flops to the domain that the report names.
  The test's path for a .v netlist has not been run.
