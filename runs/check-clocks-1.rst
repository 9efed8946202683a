check-clocks-1: skew, insertion and reset spread on the first tree
===================================================================

``flow/checks/check_clocks.tcl`` (``make check-clocks``) reads a database
after the tree with the slow corner's Liberty alone, the mode's SDC with
propagated clocks, and parasitics estimated from placement (or read from a
SPEF). It groups every flop and SRAM clock pin by the clock mux that its tree
hangs from, so scan_clk's tree is split by domain in shift mode, and reports
each domain's skew and insertion delay from the clock port. It also reports the
spread of the reset release (rising) arrival at every asynchronously reset
flop, by the flop's clock, leaving out the synchronizer chains that take the
raw reset and the flops whose RESET_B is tied high.

It ran on the first tree database of the clock tree work
(build/flow-route, 4_cts.odb, commit da3db86's RTL), before that work was
finished, so the figures only show what the check sees:

.. code-block:: text

   check_clocks: mode func, 4_cts.odb
   PASS skew/core                    0.274 ns over 5229 sinks (2.577 to 2.851), limit 0.6
   FAIL insertion/core               2.851 ns, limit 2.7
   PASS skew/cfg                     0.101 ns over 728 sinks (1.498 to 1.599), limit 0.6
   PASS skew/fha                     0.247 ns over 206 sinks (1.562 to 1.809), limit 0.6
   PASS skew/fhb                     0.438 ns over 206 sinks (2.111 to 2.549), limit 0.6
   PASS skew/air                     0.153 ns over 152 sinks (1.625 to 1.779), limit 0.6
   FAIL reset_spread/core_clk        4.939 ns over 1552 flops, limit 1.0
   FAIL reset_spread/cfg_clk         3.585 ns over 698 flops, limit 1.0
   FAIL reset_spread/fha_clk         1.419 ns over 131 flops, limit 1.0
   FAIL reset_spread/fhb_clk         1.968 ns over 131 flops, limit 1.0
   FAIL reset_spread/air_clk         2.190 ns over 50 flops, limit 1.0

In shift mode every domain's skew is the same, and the insertion delay from
scan_clk is 4.0 to 5.3 ns, because scan_clk first runs from its pin to each
domain's mux. Three things follow for the tree work: core_clk's insertion is
151 ps over, cfg_clk's tree is about 1.1 ns shorter than core_clk's although
the two are timed together, and the reset release trees are not balanced yet.

The check is seen to fail here on real figures. Its first version grouped the
sinks by their clock name and found none under the muxes for most sinks,
because it looked the pins up by their escaped names: that version reported
6,395 sinks under no mux, which the check counts as a failure.
