read-registers-1: read registers fixed beside their SRAM pins
===============================================================

The specification places each route's read register beside its SRAM's B_DOUT
pins, because clock to B_DOUT takes 5.3 ns of the 7.52 ns core cycle at the
slow corner. Release 1.0 does not. flow/report_read_registers.tcl on its final
database:

.. code-block:: text

   route 0: 30 of 32 read registers over 100 um from their pin, farthest  751 um
   route 1: 27 of 32 read registers over 100 um from their pin, farthest  974 um
   route 2: 25 of 32 read registers over 100 um from their pin, farthest 1080 um
   route 3: 28 of 32 read registers over 100 um from their pin, farthest  937 um
   route 4: 30 of 32 read registers over 100 um from their pin, farthest  669 um
   route 5: 18 of 32 read registers over 100 um from their pin, farthest  623 um
   route 6: 27 of 32 read registers over 100 um from their pin, farthest  446 um
   route 7: 18 of 32 read registers over 100 um from their pin, farthest  709 um
   all routes: 203 of 256 over 100 um

The global placer pulls each register toward the history that it feeds, and
without fences it puts both histories in band B (u_history_a's cells average
y = 425 um in release 1.0, below row B-mid). Route 1's bit 17 register stands
about 640 um south of its pin, past both middle rows, and that SRAM read is
the block's worst setup path in sign-off (+0.120 ns, after the ECO buffered
the SRAM outputs).

The trial
---------

We wrote a pre-placement hook that fixes every read register (FIRM) in the
first free row outside the SRAM's keep-out, under its B_DOUT pin, clear of
taps and of each other. It ran ahead of the global placement without I/Os, so
scan stitching saw the registers in place. The trial ran `make grt` on 10
threads on commit 2e87623 with the hook added to flow/config.mk as
PRE_GLOBAL_PLACE_SKIP_IO_TCL. The hook is not committed.

The SRAM read paths were read with the placement estimate on each 4_cts.odb,
since the trial was stopped before it wrote 5_1_grt.odb.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - read-registers-1
   * - read registers over 100 um from their pin
     - 203 of 256 (final)
     - 0 of 256 (farthest 19 um, after the tree)
   * - SRAM read, worst setup slack after the tree (estimate)
     - 0.376 ns
     - 0.984 ns
   * - SRAM reads under 1.0 ns of slack after the tree
     - 110 of 256
     - 2 of 256
   * - paths from the read registers, worst slack after the tree
     - 2.917 ns
     - 2.586 ns
   * - setup, core_clk, at global placement
     - +0.022 ns
     - -0.216 ns (Farrow to crossbar)
   * - setup, core_clk and cfg_clk, after the tree
     - 0.329 and 0.390 ns
     - 0.273 and 0.911 ns
   * - global route wire
     - 4,286,059 um
     - 4,437,172 um (+3.5%)
   * - global route, before repair
     - -1.365 ns, 544 endpoints, -143.5 ns
     - -2.578 ns, 865 endpoints, -667.2 ns
   * - global route repair
     - +0.048 ns at the end
     - -0.454 ns and 865 endpoints after 1,390 iterations, stopped

The hook does what it should for the SRAM reads. Their worst slack after the
tree rises by 0.6 ns, and the transfer east from the registers keeps 2.6 ns.
Global route, however, starts 1.2 ns worse than release 1.0 on the rate
loop's paths to route 7 (g_route[7].rd and g_route[7].frac), with 3.5% more
wire, and its repair did not converge, so we stopped it. The mean cell
positions on each 4_cts.odb (a short OpenROAD query, not committed) show why,
in um:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - read-registers-1
   * - u_rate_loop
     - (540, 867), band A
     - (446, 489), over the middle rows
   * - u_history_a
     - (829, 420), band B
     - (1,061, 797), band A
   * - u_history_b
     - (828, 347)
     - (1,126, 372)
   * - u_farrow
     - (1,338, 277)
     - (1,687, 307)

With its read registers held in band A, u_history_a moved there, as the plan
wants, and pushed the rate loop out of band A. No cell can stand on an SRAM, so a mean
over rows A-mid and B-mid means that the loop is split between the bands,
whose only crossing there is the 80 um channel, and its own one-cycle paths
then cross the wall. A next trial must keep the loop together
on one side of the rows (a region for global placement, as in place-11, or
the loop's route 4 to 7 state moved into band B) while the registers stay
under their pins.

Not adopted. Release 1.0 keeps the placer's positions, and the README lists
the read registers' distance as open.
