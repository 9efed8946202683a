cts-3: a tree that dropped eight clock pins
===========================================

cts-3 took the stitched placement of commit c867c70 (RTL of c003436, 8 threads,
build/flow-route) through the tree stage with three changes from cts-2: the
reset synchronizers and toggle flops of the link and air domains moved to the
centroid of their domain before the tree, rebuffer chains removed after the
first repair, and clock repeaters every 400 um instead of 200 um. The
shift-mode hold repair (``flow/shift_hold.tcl``) then ran on its database.

What the reports said
---------------------

After repair every clock met setup and hold, and fhb_clk's skew fell from
0.616 to 0.276 ns. No rebuffer chain was left to remove
(``Rebuffer chains: 0 cells removed``). core_clk's tree came out later than in
cts-2:

.. code-block:: text

   Clock trees at the slow corner (late arrival at registers and SRAM clock pins)
   clock       sinks  earliest      mean insertion      skew
   core_clk     5296     2.224     2.507     2.747     0.524
   cfg_clk       728     2.481     2.521     2.590     0.109
   fha_clk       203     1.341     1.501     1.542     0.201
   fhb_clk       203     1.685     1.847     1.960     0.276
   air_clk       150     1.212     1.414     1.586     0.374

The shift-mode step found 114 hold misses (worst -0.289 ns at the fast corner)
on the D paths from the shorter link and air trees into core_clk flops, and
cleared them with 129 delay cells.

What was wrong
--------------

The scan flush on this database (``tests/scan/run_flush.sh`` on 4_cts.odb)
passed chains 0 to 6 and read X from chains 7, 8 and 9 at every compare. A probe
along chain 7 found the first X at u_reset_ctrl/u_reset_sync_fha/stage2, whose
CLK was z. In the databases the tree builder had left eight clock pins with no
net, all of them among the moved flops:

.. code-block:: text

   3_place.odb: 0 unconnected CLK
   4_1_cts.odb: 8 unconnected CLK: u_reset_ctrl/u_reset_sync_air/stage2 u_reset_ctrl/u_reset_sync_fha/stage2
       u_reset_ctrl/u_reset_sync_fhb/stage2 u_reset_ctrl/u_reset_sync_watch_air/stage2 ...

The move had put the seven cells of each domain on one point, and the tree
builder lost sinks that were stacked that way. The skew figures of the three
domains are therefore without those flops. The global route that had been
started on this database was stopped.

Fixes
-----

* The moved cells are set 4 um apart (``flow/reset_trees.tcl``).
* ``flow/cts_repair.tcl`` stops with an error when any flop or SRAM clock pin
  has no net after the tree.
* CTS_BUF_DISTANCE is back at 200 um. At 400 um core_clk's insertion was
  2.747 ns, against 2.549 ns in cts-2 at 200 um on the placement before
  stitching. The tree's wire estimate (2.5 ohm/um) makes a 400 um span slow,
  so the longer spacing is the likely cause, though the placements differ.

Not checked on this run: global route, and the clock pins' slew.
