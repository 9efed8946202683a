synth-1: first synthesis and the core size
==========================================

The first synthesis ran on the RTL as the units first landed, at the slow corner
(``sg13g2_stdcell_slow_1p08V_125C`` and the SRAM's slow Liberty), with
``ABC_AREA = 1`` and the unit hierarchy kept (``SYNTH_HIERARCHICAL = 1``). It took
2 minutes 15 seconds.

.. list-table:: Cells in ``1_synth.odb``
   :header-rows: 1

   * - kind
     - count
     - area (um2)
   * - logic
     - 49,085
     - 473,538
   * - flip-flops
     - 7,030
     - 344,391
   * - buffers from ABC
     - 3,126
     - 45,752
   * - tie cells
     - 44
     - 319
   * - SRAMs
     - 8
     - 770,133
   * - all instances
     - 59,293
     - 1,634,093

Without buffers there are 56,159 standard cells (818,249 um2) and the eight
SRAMs. That is 1.6 times the plan's 34,800, and the Farrow (20,402 cells,
259,223 um2) and the crossbar (19,885 cells, 217,650 um2) each came out near
twice their estimate of 11,000. The next RTL revision set FARROW_ORDER to 2, and
its synthesis (synth-2, the netlist that every placement run below used) gave:

.. list-table:: synth-2 by unit, without buffers
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_xbar``
     - 19,564
     - 214,950
   * - ``u_farrow``
     - 10,453
     - 136,276
   * - ``u_rate_loop``
     - 5,706
     - 115,263
   * - ``u_regs``
     - 2,428
     - 51,756
   * - ``u_out_fifo``
     - 2,135
     - 40,321
   * - ``u_history_a``, ``u_history_b``
     - 1,258 each
     - 26,040 each
   * - ``u_fh_rx_a``, ``u_fh_rx_b``
     - 390 each
     - 11,636 each
   * - ``u_air_tx``
     - 484
     - 9,624
   * - ``u_route_fifo_0`` to ``_7``
     - 101 each
     - 2,959 each
   * - monitors and reset control
     - 253
     - 4,950
   * - all
     - 45,128 (38,940 logic, 6,144 flops, 44 ties)
     - 672,174

With buffers synth-2 has 47,781 instances and 709,999 um2 of standard cells.

Core size
---------

The floorplan script measures the cells after scan replacement, tie insertion
and the removal of the ABC buffers, so the figure is the one that the floorplan
really holds:

.. code-block:: text

   Scan flops after replacement: 6144
   [INFO RSZ-0042] Inserted 1521 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4187 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 2645 buffers.
   Floorplan: 50792 cells 802462 um2, 8 SRAMs 770133 um2
   Floorplan: core 2310.72 x 1281.42 um, die 2320.32 x 1288.98 um (1.800:1), utilization 53.1%

Most tie cells hold the reset pin of a flop that has no reset, since every IHP
flop has one. The core area is (802,462 + 770,133) / 0.53 = 2.967 mm2. The die is
1.8:1 with the core inset by ten sites at the sides and one row at the top and
bottom, so core width = 1.8 x core height + 4.008 um, which gives a core of
2,310.72 x 1,281.42 um on whole rows and sites. The SRAM rows keep their plan size
(1,426 x 137 um), the north strip keeps 97.4 um, and the two bands grow to
313.0 um each.

East region
-----------

From synth-2, the units that the plan puts in the east region (rate loop, Farrow,
crossbar, output FIFO, TDM side, monitors and reset control) hold 521,400 um2
before scan and ties. The east region has 1,076,028 um2 of rows (845 x 1,281 um
less its halo), so the estimate is 48.5% before scan, and scan and tie cells push
it towards 60%. The placed figure, with these units fenced there, was 65.2%
(run place-2 in place-regions.rst), above the 60% that the plan allows.
