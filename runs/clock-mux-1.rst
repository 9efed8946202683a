clock-mux-1: clock muxes under their ports, and the scan_clk input buffer
=========================================================================

In the channel run of commit b74bdd3 (place-12, cts-9, grt-7) the global placer
put each domain's clock mux near the middle of its tree: core_clk's at
(1,169, 748) um in band A, 870 um of wire from its port, fhb_clk's in the
channel through the middle rows, air_clk's at (1,970, 518) um. scan_clk, whose
pin stands beside core_clk's, then ran to all five muxes across the die. The
clock check on cts-9's tree database read core_clk's insertion as 2.206 ns in
functional mode and 4.216 ns from scan_clk. That run was stopped in detailed
routing when its machine was replaced.

Two whole runs from synthesis on 7 threads each followed, with a hook ahead of
global placement (``flow/clock_muxes.tcl``) that fixes each mux in the top row
under its port:

.. code-block:: text

   Clock mux core at (1482.72, 1292.76) um under core_clk
   Clock mux cfg at (1488.48, 1292.76) um under cfg_clk
   Clock mux fha at (40.80, 1292.76) um under fha_clk
   Clock mux fhb at (46.56, 1292.76) um under fhb_clk
   Clock mux air at (2297.76, 1292.76) um under air_clk

place-13, cts-10 and grt-8 (commit af39b90) fix the muxes only. place-14,
cts-11 and grt-9 (commit d4ef8ee) also split scan_clk at its pin into a
buffered branch to the core_clk and cfg_clk muxes and one to the three muxes at
the corners.

.. list-table:: own clock check on the tree database (placement parasitics, slow corner), ns
   :header-rows: 1

   * - figure
     - cts-9 (b74bdd3)
     - cts-10, muxes fixed
     - cts-11, muxes fixed, scan_clk split
   * - core_clk insertion, func
     - 2.206
     - 2.001
     - 2.000
   * - core_clk skew, func
     - 0.330
     - 0.322
     - 0.319
   * - core reset spread
     - 0.354
     - 0.337
     - 0.350
   * - insertion from scan_clk, shift: core, cfg, fha, fhb, air
     - 4.216, 4.209, 5.142, 5.257, 4.397
     - 2.987, 2.899, 3.280, 2.996, 3.308
     - 3.003, 2.920, 3.269, 3.018, 3.286
   * - core_clk setup after the tree's repair
     - +0.237
     - +0.328
     - +0.230

Fixing the muxes took 1.2 to 2.0 ns off every shift-mode insertion and 0.2 ns
off core_clk's functional one. The split changed nothing, so it was taken out.

The remaining shift-mode excess
-------------------------------

Every domain still read about 1 ns more from scan_clk than from its own clock.
A shift-mode path on cts-10's database shows where it goes:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.006    0.038    0.009    0.009 ^ scan_clk (in)
        5    0.279    0.882    0.709    0.718 ^ input6152/X (sg13g2_buf_2)
        1    0.019    0.109    0.479    1.197 ^ u_reset_ctrl/u_clock_mux_core/u_cell/X (sg13g2_mux2_2)

In functional mode the same mux takes 0.204 ns from core_clk's pin. The port
buffer that the flow puts on every input is a buf_2, and on scan_clk it drives
the five muxes over 2.3 mm of wire, so its own delay and the mux's delay at
0.88 ns of input slew add 0.99 ns. The split left this buffer in place in front
of the two branch buffers. Since commit 55f536b the hook ahead of the tree sizes
it to sg13g2_buf_16.

Global route
------------

.. list-table:: slow corner setup, fast corner hold, after global route and its repairs
   :header-rows: 1

   * - figure
     - grt-8 (af39b90)
     - grt-9 (d4ef8ee)
   * - core_clk setup
     - +0.040 ns
     - -1.503 ns (19 endpoints)
   * - cfg_clk setup
     - +0.064 ns
     - +0.059 ns
   * - hold, worst clock
     - +0.109 ns
     - -0.325 ns (8 endpoints)
   * - core_clk insertion and skew
     - 2.387, 0.476 ns
     - 2.647, 0.815 ns

grt-9's timing repair ended at +0.028 ns, and the report after the antenna
repair read -1.503 ns. Its worst path starts at the rate loop's slot register,
whose select net runs from band A through the channel to band B:

.. code-block:: text

        8    0.418    2.625    1.905    4.245 ^ u_rate_loop/place18737/X (sg13g2_buf_1)

That net's pins lie within 245 x 390 um, from (1,053, 801) um to the channel at
(814, 510) um, but its global route guides run east to x = 1,627 um, past the
rows' east end, and back west along band B. The first global route pass had
left congestion in the channel (46 of the 56 entries of its report after
iteration 10 at x = 700 to 900 um, y = 400 to 500 um), and one of the incremental routes after the
timing repair sent this net round the rows. Since commit 55f536b the post
global route hook repairs design and timing once more on the route that
detailed routing follows. The channel's vertical capacity stays a limit for
every net between the bands (doc/design_review.rst, row 18).

grt-9 was stopped at detailed routing. grt-8 went on to detailed routing.
