First synthesis and FARROW_ORDER
================================

Two synthesis runs of the full RTL at commit dea6649 set the Farrow order. Both
used the project's ORFS settings (flow/config.mk: hierarchical synthesis,
ABC's area script, ABC buffers removed) with ``SYNTH_ARGS=-booth`` and
``VERILOG_TOP_PARAMS="FARROW_ORDER N"``, in build/synth-trial2 and
build/synth-trial3. A third run, the flow's own at order 3 without Booth, gave
59,293 cells and 864,000 um2 of standard cells, with the crossbar at 21,067
cells against 15,595 with Booth.

From ``synth_stat.txt``::

    FARROW_ORDER 3   53180 1.58E+06 vyborg_crx
                     20634  2.7E+05 crx_farrow (ORDER 3)
                     15595 1.82E+05 crx_xbar
    FARROW_ORDER 2   42158 1.43E+06 vyborg_crx
                     10534 1.41E+05 crx_farrow (ORDER 2)
                     15539  1.8E+05 crx_xbar

The areas include the eight SRAMs (770,133 um2).

.. list-table::
   :header-rows: 1

   * - unit
     - cells (order 2)
     - plan's estimate
   * - crx_xbar
     - 15,539
     - 11,000
   * - crx_farrow
     - 10,534
     - 11,000 (order 3)
   * - crx_rate_loop
     - 6,084
     - 3,000
   * - crx_regs
     - 2,507
     - 2,500
   * - crx_out_fifo
     - 2,315
     - 1,000
   * - crx_history (two)
     - 2,618
     - 3,000

The multipliers dominate. Booth encoding saved 26% of the crossbar but little
in the Farrow, whose Horner multiplies take an unsigned 16-bit mu in two
8-bit halves. Order 2 is the nearest to the 32,000 instances of the
requirements, so FARROW_ORDER is 2 from the next commit, and the measured
size is written into the specification's sizing section. Nothing was removed
from the design to reach a count.

The east region's share follows from these figures: 502,000 um2 of the
Farrow, crossbar, rate loop, output FIFO, monitors and transmitter in a region
of about 716 x 1,223 um, so 57% before the tree, under the plan's 60%.
