place-5: crossbar gains selected one cycle ahead
================================================

After ci-2 the worst core_clk paths ran from the Farrow's route sideband
through the crossbar's 8:1 gain select into the half products
(``u_farrow/route_line[26]`` to ``u_xbar/g_composite[1].low_q[21]``, -0.308 ns),
and the tree work's global-route repair stalled on the same endpoints at
-0.33 ns. Rounds always bring routes 0 to 7 in order, so the crossbar now
selects the next route's gains one cycle ahead into a register, and the
multiply cycle starts from registers. The gains are therefore read in cycle
S + 2N + 10 of a slot instead of S + 2N + 11; the specification, the
interface's table of requests that meet and the reference model say so, and
the bench passes unchanged.

The run repeated synthesis, floorplan and global placement of the CI flow in
build/flow-o2g on 6 threads:

.. code-block:: text

   clock        period       wns        tns   failing      hold
   core_clk       7.52     0.123       0.00         0    -0.203
   cfg_clk       15.04     1.260       0.00         0     0.141
   fha_clk        8.14     2.546       0.00         0    -0.215
   fhb_clk        8.14     2.062       0.00         0    -0.210
   air_clk       16.28     6.984       0.00         0    -0.358

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - ci-2
     - -0.308
     - -1.89
     - 20
   * - place-5
     - +0.123
     - 0.00
     - 0

signoff's mutants check on this RTL caught 93.3% of the general draw and 90%
of the control draw. The hold figures are with ideal clocks and before any
repair. The tree and routing work in build/flow-route started from the RTL
before this change and has not been repeated on it.

``bash .ci/run`` in a fresh clone of c003436 gave the same timing to the
picosecond, passed every check, and read 52.91% utilization at the floorplan
(824,064 um2 of cells after scan replacement).
