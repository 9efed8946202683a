vyborg-crx integration notes
============================

This note is for the chip top. It says which clocks may stop, what the block
does about it, and how it is brought up. The behaviour behind it is in the
design specification (doc/plan.rst) and the registers are in the interface
specification (doc/interface.rst).

Clocks that may stop
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - may stop
     - while stopped
     - when it returns
   * - core_clk
     - no
     - 
     - 
   * - cfg_clk
     - no
     - 
     - 
   * - fha_clk, fhb_clk
     - yes, on loss of signal
     - the link's four routes are muted, the link domain is held in reset,
       other routes run on
     - after 64 clean edges the link leaves reset, waits for a strobe, and
       each route waits for D new samples, then runs muted for eight rounds
   * - air_clk
     - yes, during a converter retune
     - no frames are written or sent, the air domain is held in reset
     - after 64 clean edges the output FIFO is cleared, every route starts
       again from its own samples, and frames leave from the sixth tick on
   * - scan_clk
     - test only
     - 
     - 

A stopped link or air clock needs no software action. A stop that the monitor
does not see (a gap of about 50 ns or less) moves no route by a whole sample.
After a return a route is back within about 9.5 us at D = 128 and 16.7 us at
D = 240, with its latency within one air sample of its value before the stop.
EVENT and LOSS_COUNT record every loss for software.

The block never stops core_clk or cfg_clk itself, and the chip must keep both
running whenever rst_n is high. cfg_clk must come from the same source as
core_clk at half its rate, with rising edges aligned.

Bring-up
--------

#. Hold rst_n low for at least 40 ns with every clock that is available
   running. test_mode and scan_en are low.
#. Release rst_n. The core and register file leave reset within three core
   cycles. Each link and the air side leave reset once their clock has given
   64 edges (STATUS shows the LOST bits falling).
#. Write each route's SID and DELAY (ROUTE r), the gains (GAIN k r) and, if
   needed, LOOP.
#. Set the routes' bits in CONTROL. A route runs (STATUS.RUNNING) about D
   samples plus a microsecond later.

To move a running route to another stream, clear its CONTROL bit, write the
new SID, wait at least 100 ns and set the bit again. Gains may be written at
any time and apply from the next multiply.

Test mode
---------

For scan shift, hold test_mode and scan_en high and clock scan_clk at up to
25 MHz. Every domain then runs on scan_clk, every clock gate is open and every
reset is held off. The ten chains run from scan_in[i] to scan_out[i], each
inside one clock tree, so no lockup latch is needed:

.. list-table::
   :header-rows: 1

   * - chains
     - clock tree
     - flops per chain
   * - 0 to 5
     - core_clk
     - 881 or 882
   * - 6
     - cfg_clk
     - 728
   * - 7
     - fha_clk
     - 202
   * - 8
     - fhb_clk
     - 202
   * - 9
     - air_clk
     - 152

The flow stitches them by location after global placement and writes the
order into its scan_chains.rpt. In functional mode the chip holds scan_in low
and leaves scan_out unread.

Hand-off views
--------------

The constraints are constraints/func.sdc and constraints/shift.sdc, which
both source constraints/common.tcl. The supply pins are the TopMetal1 stripes,
to be joined from TopMetal2 straps that run east-west, one VDD and one VSS
strap in every 150 um (doc/plan.rst, Power grid). Signals use Metal2 to
Metal5, and nothing is drawn on TopMetal2. ``make views`` writes the GDS, the
abstract LEF, a Liberty timing model of the functional mode for the slow and
the fast corner (each from a session of its own), the final netlist, its SPEF
and the SDC into build/views. The views come from a layout that is not signed
off (README.md).
