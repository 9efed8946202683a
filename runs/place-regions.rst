place-1 to place-4: units and regions
=====================================

All four runs placed the synth-2 netlist (FARROW_ORDER 2) in the same floorplan:
core 2,310.72 x 1,281.42 um, SRAM rows as planned, bands of 313.0 um, a north
strip of 97.4 um, and global placement at a target density of 0.56 on 8
threads. They differ only in placement fences, which were made in a hook after
macro placement (``odb::dbRegion_create``, inclusive, one group per fence).

place-1, no fences
------------------

Global placement converged (overflow 0.100 at iteration 1,063) and every region
stayed under 60%. The SRAM rows, bands and pins are as planned, but the units are
not where the plan puts them: the rate loop fills band A, the Farrow most of
band B, and the register file sits at the east end of band A next to the
crossbar, which reads its 512 gain bits. The north strip holds 4.9%.

.. code-block:: text

   PASS density/north_strip    4.9% (6227 um2 of cells in 127780 um2 of rows), at most 60
   PASS density/band_a         56.5% (244637 um2 of cells in 432927 um2 of rows), at most 60
   PASS density/band_b         43.3% (187596 um2 of cells in 432927 um2 of rows), at most 60
   PASS density/west_channel   4.3% (720 um2 of cells in 16655 um2 of rows), at most 60
   PASS density/east_region    39.3% (423388 um2 of cells in 1076028 um2 of rows), at most 60

place-2, the plan's regions
---------------------------

The rate loop, Farrow, crossbar, output FIFO, TDM side, monitors and reset
control were fenced into the east region and the register file into the north
strip. The picture (colors as in ci-1.rst) then shows the plan's topology:
receivers at the west end of each band, read registers along the SRAM pins,
histories at the east ends, the register file in the north strip.

.. image:: place-2.png

But the east region does not hold its units:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5600 is too low for the available free area.
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0916214, HPWL increase: 70.5367%.
   [WARNING GPL-0999] Revert to iter:  578 overflow: 0.193 HPWL: 3374648935
   FAIL density/east_region    65.2% (701710 um2 of cells in 1076028 um2 of rows), at most 60

This is the case of design review finding 5: the east region measures over 60%,
so the crossbar has to leave it.

place-3 and place-4, the crossbar left free
-------------------------------------------

In place-3 the crossbar was left out of the east fence and the register file
stayed fenced in the north strip. The placer spread the crossbar over most of
band A and the west half of band B. A trial with the crossbar fenced into the
east two thirds of both bands stopped in the timing-driven buffering
(``[CRITICAL RSZ-2008] buffering pin u_xbar/_36132_/Y: wire step options empty``).
place-4 kept only the east fence. Both place-3 and place-4 diverged and were
reverted near an overflow of 0.19, so their cells are less spread than place-1's.

Results
-------

.. list-table:: Slow corner setup of core_clk after global placement, ideal clocks
   :header-rows: 1

   * - run
     - fences
     - WNS (ns)
     - TNS (ns)
     - final overflow
     - highest region
   * - place-1
     - none
     - -0.497
     - -10.58
     - 0.100
     - band A 56.5%
   * - place-2
     - east (all planned units), north strip
     - -4.152
     - -397.29
     - 0.193
     - east 65.2%
   * - place-3
     - east without crossbar, north strip
     - -0.903
     - -33.80
     - 0.194
     - band A 57.3%
   * - place-4
     - east without crossbar
     - -1.071
     - -49.29
     - 0.186
     - band A 55.1%

In every run the worst path is the crossbar's 16 x 16 multiply, which the RTL
does in one cycle (``product_i <= sample_i * gain``) where the plan allows two.
In place-2 the same path reads -4.15 ns, because each sample register feeds the
multipliers of all four composites, spread over a crowded region.

Decision
--------

The flow places without fences (place-1). It is the only variant that both
converges and keeps every region under 60%, and it has the best slack. The
plan's unit-to-region assignment is therefore not met yet. It needs two RTL
changes first: the crossbar multiply in two stages as the plan budgets it, and
the crossbar split into a half for composites 0 and 1 and a half for 2 and 3,
as separate instances, so that each half can be fenced at the east end of its
band. The fences can then be tried again.
