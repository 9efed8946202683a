antenna-1: diodes at the SRAM pins and the GDS antenna check
============================================================

The final GDS built from commit e9b631d breaks the kit's antenna rule on two
nets into SRAM address pins once the macros' own layout is counted:
u_route_fifo_0/u_sram/u_macro/A_ADDR[6] at 249 on Metal3 and
u_route_fifo_5/u_sram/u_macro/A_ADDR[4] at 239 on Metal4, against 200. The
sign-off command's antenna check is check_antennas on the routed database,
which knows of an SRAM only the gate area that its abstract gives, and the
kit's own antenna deck passes most such nets because it counts a driver's
diffusion on every layer once any metal joins it. These two figures come from
the strict copy of the deck on that GDS. We did not build that layout again
here, so the check was not run on it in this project.

Fix
---

* flow/macro_diodes.tcl, in the global route stage after its repair, puts an
  sg13g2_antennanp at every connected SRAM input (2,464) and beside every
  gate on an SRAM output (256). Each diode takes the free site nearest its
  pin within 40 um that no fixed cell or earlier diode holds, and detailed
  placement moves the cells under it. The design is then routed again. The
  step runs after the repair because OpenSTA counts a diode against the
  fanout limit of 8, and the repair would split the shared SRAM tie nets.
* The ECO keeps the diodes with their pins. A pin over its slew limit takes
  its nearest diode to the far side of its halfway buffer, and a buffer beside
  an SRAM output gets a diode of its own.
* tests/antenna/run_antenna.sh (``make check-antenna``, and among the own
  checks of ``make signoff``) runs a copy of the kit's antenna deck, made at
  run time, on the final GDS with the SRAMs' layout. The copy gives a layer's
  metal a zero share only where a diode or driver is already joined at that
  layer. It fails on a cumulative metal ratio over 220 and on any item of the
  other antenna rules, and lists every gate over 200.

The first version locked every other cell during the diodes' legalization.
On the tree stage's database 173 of the 2,720 diodes then stood over 50 um
from their pins (153 um at most), most of them above route 2's SRAM, where the
rate loop's region fills band A. With the cells under the diodes moved aside,
the diodes stand 13.6 um from their pins on average and 17.1 um at most, and
2,415 cells moved, by 0.4 um on average.

The check's own inputs
----------------------

tests/cases/antenna_plate.py writes three small cells, each a gate of
0.13 x 0.50 um joined to a 10 x 10 um Metal2 plate:

.. list-table::
   :header-rows: 1

   * - cell
     - check
     - kit's deck
   * - no diode
     - FAIL, 1,555 on Metal2
     - fails
   * - diode on the gate's Metal1
     - PASS
     - passes
   * - the same diode joined only on Metal3
     - FAIL, 1,555 on Metal2
     - passes (no item)

A missing GDS, a top cell that the GDS lacks and a deck edit that matches
nothing also fail the check.

Figures
-------

The stages up to the tree stage were built from an empty build folder on 14
threads and equal those of route-state-2 (the tree stage's setup +0.230 ns
and hold +0.100 ns). The base flow's figures are the stage reports with
placement or flow extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - route-state-2 (e9b631d's flow)
     - this run
   * - global route, core_clk setup and TNS (slow)
     - -0.361 ns, -1.29 ns
     - -0.351 ns, -1.09 ns
   * - global route, worst hold (fast)
     - +0.066 ns
     - +0.036 ns (fhb_clk)
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, check_antennas
     - 0, 0
     - 0, 0
   * - antenna diodes in the final layout (base flow)
     - not counted
     - 2,944 (2,720 at the SRAMs)
   * - standard cell area at global route (um2)
     - 1,025,380
     - 1,039,689

The strict deck on the base flow's final GDS (901 s on 2 threads) found no
SRAM net over the rule. It reports one gate at 200.3 on Metal3, the input of
u_regs/place19261 (sg13g2_buf_1) in the register file, which stands under the
allowance of 220:

.. code-block:: text

   gates over the cumulative metal rule: 2, 0 above 220, 2 up to it
     gate at (1580.285, 1267.335) um: 200 on Metal3, stands
     gate at (1580.285, 1269.060) um: 200 on Metal3, stands
   PASS

The ECO
-------

ECO A, the ECO of e86a914 (e9b631d's, with the diodes kept with their pins), ended at +0.280 ns of setup
(func, slow, flow extraction), under the 0.376 ns goal, on
u_rate_loop/s1_frac[1] to rd_addr[43]. Its second round's setup repair had
stayed on the Farrow and crossbar endpoints for all of its iterations and
left them 0.22 ns worse (estimated), and the clock delay step after it then
gave nine of those flops a delay cell. The strict deck passed its GDS too
(808 s, the same buf_1 at 200.3).

ECO B ran the clock delay step before the repair as well as after it and
ended at +0.271 ns, with all eight routes' rd[7] between +0.27 and +0.35 ns.
That path holds a nand4_1 on 26 fF at 0.52 ns of slew and the 8:1 select's
a21oi_2 on eight loads and 76 fF at 0.55 ns, both under the weak driver
step's 0.6 ns. A sign-off run on ECO B's layout (in a copy of the build
folder, views copied in) failed three checks:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs/g_route[3].delay[2]$_DFF_PN0_/Q 305 fF (at most 300)
   FAIL  goals        4 of 5 items passed
           fail setup_slack_func_slow_1p08V_125C_ns: 0.27054 (at least 0.376)
   FAIL  record       17 of 18 items passed (not a --record run)
   FAIL clocks: insertion/fhb 2.832 ns, limit 2.7 (shift and capture)

The register file flop drives three loads 300 um away across the north SRAM
row, and the second round, which has no design repair, left it over its
limit. fhb_clk's sinks came 0.27 ns later than in release 1.2 in every mode,
with the same tree stage database, so the difference lies in the routes.
Its mux2_2 on the north edge drives the tree's root 1.4 mm away in band B,
and on this layout it took 0.81 ns (1.21 ns of output slew) and the root
buffer after it 0.58 ns. Release 1.2's layout was not rebuilt, so that wire
was not compared with its own. The same run's own antenna check failed because KLayout wrote its
report relative to the GDS's folder, could not save it and still ended with
status 0; the check now uses absolute paths and fails on any deck error.

ECO C lowered the weak driver step's threshold to 0.5 ns. Its first round
left four pins over their capacitance limit, so it was stopped in its second
round. ECO D added a buf_4 halfway to the loads of each gate output still
over its capacitance limit, after each functional round's repairs, and was
stopped when ECO B's clock check failed. ECO E added a buf_16 beside each
clock mux whose output slew is over 0.3 ns (the fha_clk and fhb_clk muxes,
0.73 and 1.21 ns). The step first went into the tree stage's clock slew
file, which would have rebuilt the tree, and was moved into a file that only
the ECO reads before the tree stage's results changed.

.. code-block:: text

   step           mode    corner     setup       tns   fail      hold       tns   fail   slew    cap fanout
   ECO A after    func    slow      0.280     0.000      0     0.275     0.000      0      0      1     11
   ECO A after    func    fast      3.313     0.000      0     0.093     0.000      0      0      0     11
   ECO B after    func    slow      0.271     0.000      0     0.275     0.000      0      0      1     11
   ECO B after    shift   fast     20.618     0.000      0     0.086     0.000      0      0      0     11
   ECO E round_func func  slow      0.154     0.000      0     0.325     0.000      0      0      0     12
   ECO E after    func    slow      0.307     0.000      0     0.307     0.000      0      0      0     12
   ECO E after    func    fast      3.418     0.000      0     0.093     0.000      0      0      0     12
   ECO E after    shift   fast     20.617     0.000      0     0.093     0.000      0      0      0     12

The fanout column counts antenna diodes, which sign-off leaves out.

``make signoff``
----------------

Every stage was built in this machine's empty build folder on 14 threads, as
the flow changed: synthesis to the tree stage from e9b631d (their inputs are
the same at ca51397), global route to the final layout at e86a914, and ECO E
at ff95960, whose ECO inputs equal ca51397's. ECO A to D ran in the same
folder before it. The views of ECO E were committed as 3103e64 with the setup
goal's row in signoff/pending, and ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` kept every stage, because no input had changed,
wrote the views again and ran the sign-off command and the own checks.

.. code-block:: text

   PASS  lock, rebuilt, design, size, bench (20 of 20), structure, equiv,
         coverage, crossings, placement, grid, antenna, gatesim (24 of 24),
         macros, parasitics, electrical (28 of 28), power, slack (63 of 63),
         corners, mutants, routing, rtl, constrained, clocks (27 of 27),
         exceptions, sdc, ir, lvs, drc (3 of 3)
   OPEN  goals        4 of 5 items passed
           fail setup_slack_func_slow_1p08V_125C_ns: 0.30684 (at least 0.376)
   SIGNOFF OPEN vyborg_crx (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Against release 1.2 the setup slack went from +0.409 to +0.307 ns, hold from
+0.034 to +0.093 ns, cell area from 1,028,378 to 1,044,445 um2 and power from
89.36 to 89.67 mW. The four mutant survivors are the same. The own checks:

.. code-block:: text

   PASS floorplan, read-registers, clocks, clock-pair, xcheck, scan,
        capture-place, capture-final, antenna
   PASS all routes: 0 of 256 over 50 um, farthest 24.1 um
   PASS skew/core                    0.586 ns over 5314 sinks (1.515 to 2.101), limit 0.6
   PASS insertion/fhb                2.192 ns, limit 2.7 (shift and capture; 2.832 ns after ECO B)
   PASS reset_spread/core_clk        0.715 ns over 1578 flops, limit 1.0
   fast core_clk may be up to 0.360 ns later and 0.578 ns earlier than cfg_clk at the pins (tolerance 0.3)
   SCAN FLUSH PASS: 10 chains, 1013 shifts
   SCAN CAPTURE PASS: 10 chains, 6590 flops, 6326 compared, 264 listed, 0 mismatches
   XCHECK PASS 486 samples, no unknown output after reset
   strict antenna deck on .../eco/6_final.gds: 718 s
   gates over the cumulative metal rule: 2, 0 above 220, 2 up to it
     gate at (1580.285, 1267.335) um: 200 on Metal3, stands
     gate at (1580.285, 1269.060) um: 200 on Metal3, stands
   PASS

Both gates of the antenna report are the input of u_regs/place19261, a buf_1
of the register file, at 200.3 on Metal3. No SRAM gate is over the rule.
With the flow's extraction only rd_addr[43] (+0.31 ns) is under the setup
goal, and the next endpoint, rd_addr[47], has +0.40 ns. The ECO's clock
mux buffers brought fhb_clk's latest sink from 2.832 to 2.192 ns in shift
and capture, and core_clk's skew is 0.586 ns with the eleven clock delay
cells.

Not done: the kit's extra DRC rules (as in every run on this die,
runs/signoff-3.rst), the strict antenna deck on e9b631d's own layout, and a
release run.
