place-7 to place-9: rate loop region, not kept
=============================================

In signoff-2 the worst setup paths ended at the read address registers of
routes 4 to 7 (``u_rate_loop/rd_addr[40]``, -2.745 ns). The rate loop had filled
band A, while those registers stood at their SRAMs in band B, and the select
logic between them went back and forth across rows A-mid and B-mid:

.. code-block:: text

   u_rate_loop/place16209   sg13g2_buf_16   (1056.5, 756.0)   band A
   u_rate_loop/_8752_       sg13g2_nand2_2  (1058.4, 412.0)   band B, drives 354 fF
   u_rate_loop/_8755_       sg13g2_nand3_1  (1055.0, 790.0)   band A, drives 158 fF
   u_rate_loop/wire23693    sg13g2_buf_8    (1616.6, 725.8)   east region

Metal2 to Metal4 are blocked over the SRAMs and Metal5 carries their supply
stripes, so such a net goes round the rows' east end, and no buffer can stand
on the way. The placer sees only the straight distance, and the global route
saw -0.609 ns. These runs give the loop a placement region. Each repeated the
floorplan and global placement of the signoff-2 netlist in build/flow-x on 8
threads. A region made with ``odb::dbRegion_create`` alone is ignored by the
global placer; it needs a group (``odb::dbGroup_create``) holding the cells.
The global placer then keeps all other cells out of the region, although it is
inclusive for the detailed placer.

.. list-table:: core_clk after global placement, slow corner, ideal clocks
   :header-rows: 1

   * - run
     - regions
     - WNS (ns)
     - TNS (ns)
     - failing
   * - signoff-2
     - none
     - +0.138
     - 0.00
     - 0
   * - place-7
     - rate loop and Farrow in the east region, each history at its band's east end
     - -4.796
     - -524.18
     - 695
   * - place-8
     - rate loop in the middle of the east region (400 x 800 um)
     - -0.347
     - -4.23
     - 29
   * - place-9
     - rate loop in the east 400 um of band A and a 300 um column east of the rows
     - -0.486
     - -3.13
     - 21

In place-7 the crossbar, with no room left in the east region, spread over the
west halves of both bands, and its multipliers read the Farrow across the
rows (``u_farrow/g_part[0].saturated[6]`` to ``u_xbar/g_composite[1].high_q[22]``).
In place-8 the crossbar filled band A and the Farrow band B, so the Farrow's
output again crossed two rows. place-9 keeps the loop at the corner where band
A meets the east region. The crossbar and output FIFO stay in the east region
and the Farrow in band B, as without a region, and only the loop's registered
outputs (the band B read addresses) go round the rows' end.

.. image:: place-9.png

place-9's failing paths are inside the loop (``u_rate_loop/s1_frac[0]`` to
``rd_addr[60]``, -0.486 ns, through an a21oi_1 driving 102 fF before repair) and
the crossbar's accumulators (-0.33 ns), both of the kind that repair at
placement and after the tree took from -0.5 ns to positive in earlier runs.
The flow keeps place-9's region. Its effect on the routed read address paths
is measured by the next whole run.

Two things the first whole run with the region showed at detailed placement.
place-9's boxes met at x = 1,490.83 um, off the 0.48 um site grid, and the
detailed placer failed 80 loop cells that straddled that edge
(``[WARNING DPL-0008] Region placement check failed (80)``, then DPL-0033).
With both boxes on the site and row grid and split along a row edge instead
(band A's east end with the column's top as one box, the column below as the
other), it placed every cell.

The whole run with the region (commit 4185035 and the box fix) then reached
the tree stage, where the repair after the tree left core_clk far worse than
in signoff-2:

.. code-block:: text

   clock        period     setup        tns failing      hold        tns failing
   core_clk       7.52    -3.567    -597.91     652    -0.071      -0.57      19

The worst path is the loop's own accumulator into ``rd_addr[47]``, whose last
gate (a nand3_1) drives 118 fF at a slew of 1.6 ns, with its launch clock 0.4 ns
later than its capture clock. The run was stopped there, since repair at
global route does not recover several nanoseconds, and the region was taken
out of the flow. Why the loop's paths grew inside a region of 44% density
was not analysed. The read address misses stay as in signoff-2.
