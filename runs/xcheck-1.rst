xcheck-1: four-state reset check of the synthesized netlist
===========================================================

``tests/xcheck/run.sh`` simulates a netlist in Icarus with the kit's cell and
SRAM models, every flop starting unknown. The functional clocks run, rst_n
is released at 100 ns, inputs are held at zero, and every output (the data
buses included) is sampled on each falling core_clk edge from 450 ns to
4.1 us. It ran on ci-2's synthesized netlist (commit edaa735's RTL).

.. code-block:: text

   XCHECK PASS 486 samples, no unknown output after reset

Seen to fail: with the transmitter's reset input tied high in a copy of the
netlist, the air domain never leaves its unknown start state:

.. code-block:: text

   XCHECK unknown output at 451.0 ns: 00...0000xxx01100010000
   XCHECK FAIL 486 of 486 samples had an unknown output

Cutting only the reset of the tdm_valid flop did not fail the check, because
that flop's next state is known once the rest of the air domain is reset.

Not run yet: the final netlist, which has clock buffers. The kit's models in
Icarus can lose bits behind a clock tree when Q has no delay, so that run may
need a delay on the flops' outputs.
