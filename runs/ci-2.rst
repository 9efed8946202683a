ci-2: CI from a fresh clone
===========================

``bash .ci/run`` ran in a fresh clone of commit edaa735 with an empty HOME,
on 8 threads. It exited 0 after about
20 minutes: the function checks took 6 minutes (mutants 190 s), synthesis
122 s, floorplan 57 s, placement 470 s and the early sign-off 98 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 190 s
   figures: bench_route_msps=122.88 bench_relock_us=17.16 bench_latency_shift_samples=0.11
   ...
   PASS  constrained  19 of 19 items passed, 97 s
   PASS  exceptions   3 of 3 items passed, 97 s
   PASS  sdc          25 of 25 items passed, 98 s

Coverage read 100% of lines and 99.6% of branches, and the mutants 90% on both
draws. After the crossbar's mute moved behind the multiply, core_clk gained
24 ps over ci-1:

.. code-block:: text

   clock        period       wns        tns   failing      hold
   core_clk       7.52    -0.308      -1.89        20    -0.192
   cfg_clk       15.04     0.980       0.00         0     0.141
   fha_clk        8.14     2.795       0.00         0    -0.199
   fhb_clk        8.14     2.189       0.00         0    -0.210
   air_clk       16.28     6.918       0.00         0    -0.368

The worst path now runs from the Farrow's route sideband (u_farrow/route_line)
through the crossbar's 8:1 gain select into the half products
(u_xbar/g_composite[1].low_q). Selecting the next route's gains one cycle
ahead would take the select off it, at the cost of reading the gains one
cycle earlier than the specification now says. It was not done, because the
path is inside the target and the tree stage's repair has not been tried.
Every region stayed under 60% (band A 57.6%, east 40.3%).
