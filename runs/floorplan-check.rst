floorplan-check: the checks on damaged inputs
=============================================

The floorplan check (``flow/checks/check_floorplan.tcl``) and the supply check
after the grid (``flow/grid_check.tcl``) were run on copies of the ci-1
databases that were damaged on purpose by throw-away scripts. None of these
copies is kept. The check takes its databases from ``CHECK_FLOORPLAN_ODB`` and
``CHECK_PLACED_ODB`` when they are set.

SRAM of route 2 turned from MX to R0. The row loses its orientation, the turned
macro moves up by its own height and leaves the back-to-back pair, rows fall
inside its halo, and band A's pin span shrinks so that four fronthaul pins end
up outside it:

.. code-block:: text

   FAIL row/A-mid              routes 2 and 3 at y = 737.99 um, R0/MX, fixed, in order
   FAIL back_to_back           A-mid and B-mid 139.86 um apart
   FAIL keep_outs              37 rows within 10 um of an SRAM (3302 cells there before legalization)
   FAIL pins/fronthaul_a       36 pins on the west edge within 875.0 to 1058.4 um, misplaced: {fha_sid[0]} {fha_sid[1]} fha_strobe fha_valid
   check_floorplan: 4 failed

Pin ``fha_data[0]`` moved to the middle of the east edge:

.. code-block:: text

   FAIL pins/fronthaul_a       36 pins on the west edge within 738.0 to 1058.4 um, misplaced: {fha_data[0]}
   check_floorplan: 1 failed

The floorplan database missing (a work folder without results):

.. code-block:: text

   FAIL read                   could not be read: build/flow-scratch/badrun/results/ihp-sg13g2/vyborg_crx/base/2_floorplan.odb does not exist
   check_floorplan: 1 failed

The grid built without its SRAM part, from the ci-1 tapcell database:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_route_fifo_4/u_sram/u_macro/VDDARRAY! at location (396.615um, 45.560um).
   [WARNING PSM-0039] Unconnected instance u_route_fifo_4/u_sram/u_macro/VDD! at location (396.615um, 108.235um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Each run exited with a non-zero status. On the undamaged databases both checks
pass (ci-1.rst).

Scan chains
-----------

The check also walks every chain from scan_in to scan_out through SCD and Q,
across buffers, and names the clock tree of each flop. On the stitched
placement of the route flow (build/flow-route, RTL of commit c003436) all ten
chains pass:

.. code-block:: text

   PASS chain/0                881 flops, clock core, reaches scan_out
   PASS chain/6                728 flops, clock cfg, reaches scan_out
   PASS chain/9                152 flops, clock air, reaches scan_out
   PASS chain/cover            6572 scan flops on chains, 0 on none, 0 on several

``tests/cases/bad_chain.tcl`` moves the SCD pin of one link-A receiver flop
onto the Q net of a link-B receiver flop and writes the copy elsewhere. The
check then fails, because chain 7 stops there and chain 8's net feeds two SCD
pins:

.. code-block:: text

   FAIL chain/7                4 flops, clock fha, does not reach scan_out
   FAIL chain/8                36 flops, clock fhb, does not reach scan_out, net u_fh_rx_b/port_data\[0\] feeds 2 SCD pins
   FAIL chain/cover            6208 scan flops on chains, 364 on none, 0 on several
   check_floorplan: 3 failed

Fixed outline
-------------

Since the outline was fixed at RTL freeze, the check holds the die to
2,340.48 x 1,300.32 um and fails utilization only above 54%.
``tests/cases/bad_outline.tcl`` grows the die of the placed database by
9.6 um east-west and 5.32 um north-south, which keeps 1.8:1. On the placement
of signoff-4 the check then fails the outline, and every pin group that no
longer touches its edge:

.. code-block:: text

   PASS utilization            52.91% of the core at the floorplan (cells 824064 um2, SRAMs 770133 um2), 53% at RTL freeze, at most 54
   FAIL outline                die 2350.08 x 1305.64 um, 1.800:1 east-west, fixed at RTL freeze as 2340.48 x 1300.32 um
   FAIL pins/tdm               36 pins on the east edge within 435.2 to 870.4 um, misplaced: {tdm_data[0]} {tdm_data[10]} ...
   FAIL pins/link_clocks       2 pins on the north edge within 0.0 to 45.2 um, misplaced: fha_clk fhb_clk

The run exited with a non-zero status.

Channel through the middle rows
-------------------------------

The check also holds the gap between the two SRAMs of rows A-mid and B-mid to
at least 80 um (results channel/A-mid and channel/B-mid). Run on signoff-3's
placement, which has no channel, both failed with the SRAMs 20.05 um apart.
On the placement of commit d61a379 in CI both pass:

.. code-block:: text

   PASS channel/A-mid          SRAMs 80.05 um apart (x = 748.03 to 828.08 um), at least 80
   PASS channel/B-mid          SRAMs 80.05 um apart (x = 748.03 to 828.08 um), at least 80
