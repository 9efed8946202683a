# vyborg-crx

vyborg-crx is the carrier resampling crossbar of a DAS head-end ASIC. Two
fronthaul links each bring four IQ streams. Eight routes store one stream each
in a two-port SRAM on the link clock, and a rate-tracking loop per route reads
it back on core_clk at the local air rate, within +/-100 ppm. One shared
Lagrange interpolator computes every route's sample, and a gain-and-sum
crossbar folds the eight routes into four composite streams that leave on a
TDM bus on air_clk. The block is one flat level, `vyborg_crx`, in IHP SG13G2 at
133 MHz, taken from Verilog to GDS with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed layout, release 1.1](runs/release-1.1.png)

The picture is the final layout of release 1.1 (runs/release-1.1.rst): the
eight SRAMs in outline with the channel through the middle rows, the rate loop
green, the Farrow blue, the crossbar purple, the output FIFO cyan and the
register file pink.

**Release 1.1 is commit 48a7b97, and it is signed off in the func, shift and
capture modes.** `make signoff` with `--record` on a clean checkout of that
commit rebuilt every stage from synthesis to the ECO and the views and gave
SIGNOFF PASS at `vyborg_crx` in all three modes at every corner. Every one of
the project's own checks passed: clock skew, insertion delay and reset spread
in the three modes, the floorplan and scan chain check, the four-state reset
check, the scan flush, and the scan capture simulation on the stitched
placement and on the final netlist. `signoff run --release` on the same build
also gave SIGNOFF PASS. Release 1.1 adds the scan capture mode to release 1.0
(commit 703a4cb, the previous release) and changes neither the RTL nor the
layout. The RTL was frozen at commit c003436, and the changes since are
listed with their reasons in doc/plan.rst (RTL freeze).

Since release 1.1 the flow places the read side differently (doc/plan.rst,
Read side): the read registers are fixed beside their SRAM pins, and the rate
loop and the two histories are held in regions of their bands during global
placement. The clock tree stage keeps each clock leaf net inside one band, and
the tree stage, global route and the ECO repair setup with margins above the
0.376 ns goal that sign-off now holds. This flow has been judged at placement,
after the tree and at global route (runs/read-side-1.rst), and it has not been
through sign-off. Release 1.1 therefore stays the current release, and the
committed views are release 1.1's. `make signoff` on a later commit builds the
new layout, and its comparison of the committed views with the fresh ones
fails until the next release (signoff/pending). The read register check in
`make own-checks` was also added after release 1.1, and release 1.1's final
layout fails it.

Since release 1.1 the RTL has also changed. Three faults of the rate loop's
route state rules put wrong samples on the composite output: a route disabled
and enabled again during an air stop played its old stream, a restart after
DELAY was raised read words from before the route's base, and a wound-up loop
could go live before its history was full (doc/design_review.rst, rows 36 to
38). The rate loop, the reference model and the specification's Route state
rules are mended, and three bench runs (test=air_reconfig, test=raised_delay
and test=wound_up) fail on the old rate loop by their own checks and pass on
the new one. func.sdc now also times the paths between core_clk and cfg_clk
for up to 0.3 ns between the two pins in either order (doc/integration.rst,
Clock insertion and skew), and the crossing reasons and the clock check's
reset spread exclusions cover exactly what they name. The changed RTL has not
been laid out yet: its release run stopped in global route, the last time on
congestion after the second setup repair, with the loop at -0.865 ns
(runs/route-state-1.rst). Everything below the bench rows therefore still
describes release 1.1's RTL and layout.

## Targets and results

Figures are from release 1.1 (`make signoff` with `--record` on a clean
checkout of 48a7b97, figures in runs/signoff.csv) unless the source says
otherwise. The bench, coverage and mutant rows are from the changed RTL, in
the CI run of 6695b60 (`.ci/run`, signoff function checks).

| target | limit | measured | source |
|---|---|---|---|
| route throughput (`bench_route_msps`) | at least 122.88 Msps | 122.88 | signoff bench, test=workload, RTL at 6695b60 |
| relock after a clock return (`bench_relock_us`) | at most 20 us | 17.22 (17.16 in release 1.1) | signoff bench, test=restart, RTL at 6695b60 |
| latency change across a stop (`bench_latency_shift_samples`) | at most 1.0 air sample | 0.14 (0.11 in release 1.1) | signoff bench, test=restart, RTL at 6695b60 |
| restart test on the netlists | passes | passes on release 1.1's synthesized and final netlists (gatesim, 18 of 18); not run on a netlist of the changed RTL | signoff gatesim |
| mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 90.0% (18 of 20); 4 survivors, listed below | signoff mutants, RTL at 6695b60 |
| line and branch coverage | 90% each | 100% of lines, 99.6% of branches (275 of 276) | signoff coverage, RTL at 6695b60 |
| size | about 32,000 instances | 47,697 cells at synthesis | signoff size |
| outline (`die_area_um2`) | at most 3,043,373 um2, 1.8:1 east-west | 3,043,373 um2 (2,340.48 x 1,300.32 um, 1.800:1) | signoff goals, floorplan check |
| utilization at the floorplan | 53% at RTL freeze | 52.91% | own floorplan check |
| region density before the tree | at most 60% | 53.1% (band A) | own floorplan check |
| scan chains | ten, one tree each | ten, 152 to 882 flops, flush passes on the final netlist | floorplan check, own scan flush |
| scan capture | every captured bit as the RTL's | 6,308 of 6,572 flops compared, no mismatch, on the stitched placement and the final netlist; 264 listed (SRAM read registers and 8 synchronizer inputs) | own scan capture simulation |
| setup and hold, func, shift and capture, both corners | no negative slack | setup +0.120 ns, hold +0.060 ns (func); shift and capture setup +16.628 ns, hold +0.064 ns | signoff slack |
| setup margin, func, slow corner (`setup_slack_func_slow_1p08V_125C_ns`) | at least 0.376 ns (5% of 7.52 ns) | +0.120 ns, not met (pending) | signoff goals |
| read registers beside their SRAM pins | each within 50 um | 228 of 256 over 50 um, farthest 1,080 um, not met | own read register check on the final layout |
| capture hold between domains | no negative slack | worst crossing +0.208 ns (fha_clk to core_clk, fast); no pair of domains misses before or after the ECO | ECO capture report (runs/release-1.1.rst) |
| clock skew, insertion delay, three modes | 0.6 ns, 2.7 ns per domain | skew at most 0.559 ns (core_clk); insertion at most 2.376 ns in func and 2.561 ns in shift and capture (cfg_clk) | own check_clocks |
| recovery and removal, reset arrival spread | met, 1.0 ns | recovery and removal met; spread at most 0.577 ns (core) | signoff slack, own check_clocks |
| clock-pin slew | 150 ps at the typical corner | met | signoff clocks |
| slew, capacitance, fanout | Liberty and SDC limits | met (28 of 28 items) | signoff electrical |
| detailed routing, antennas, DRC, LVS | no violation | 0 router violations, antennas pass, main DRC rules clean (extra rules not run), LVS passes | signoff routing, antenna, drc, lvs |
| static IR drop | 2.5% per rail | 1.48 mV (0.12%) VDD, 1.89 mV (0.16%) VSS at 87.47 mW | signoff ir |
| four-state reset check | no unknown control output after reset | passes | own xcheck on the final netlist |

## Worst paths

These are the worst path of each kind in release 1.1's sign-off timing, with
the signoff command's extracted parasitics and 5% OCV. The worst path between
two domains in capture mode is from the ECO stage's report of capture hold by
pair of domains, with the flow's extraction (runs/capture-hold-1.rst).

| check | mode, corner | slack (ns) | from | to |
|---|---|---|---|---|
| setup | func, slow | +0.120 | u_route_fifo_1/u_sram/u_macro/B_DOUT[17] | u_route_fifo_1/rd_data[17] |
| hold | func, fast | +0.060 | axi_wdata[13] | u_regs/w_data_held[13] |
| hold | shift, fast | +0.064 | axi_wdata[13] | u_regs/w_data_held[13] |
| hold | capture, fast | +0.064 | axi_wdata[13] | u_regs/w_data_held[13] |
| hold between domains (ECO report) | capture, fast | +0.208 | u_fh_rx_a/wr_gray[19] | u_route_fifo_2/u_sync_write/stage1[1] |
| output hold | func, fast | +0.139 | u_air_tx/data_out[26] | tdm_data[26] |
| recovery | func, slow | +3.911 | u_reset_ctrl/core_replica_0 | u_rate_loop/rd_addr[39] |
| removal | func, fast | +0.191 | u_reset_ctrl/u_reset_sync_watch_air/stage2 | u_monitor_air/toggle |

The setup path is an SRAM read. Clock to B_DOUT takes 5.57 ns of the 7.52 ns
cycle at the slow corner, and the data then passes two sg13g2_buf_4 and
352 fF of wire to a read register that the placer put about 640 um south
and 180 um west of the pin, in band B beyond both middle SRAM rows. Most read
registers stand away from their pins in this way (see the open list),
although the specification places them beside the pins.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
table (doc/design_review.rst), the reference model, every RTL unit at full
size, the top-level testbench, coverage in CI, the constraints for the func,
shift and capture modes, scan stitching with its chain check, flush and capture
simulations, capture hold between the domains, the clock, reset and
scan enable trees, the floorplan with its channel through the middle SRAM rows,
wire parasitics fitted to the extraction, the flow to GDS, the ECO stage on the
routed layout (`make eco`), the hand-off views (`make views`) and the
integration notes (doc/integration.rst), and `make signoff`, which rebuilds
everything from a clean checkout and runs the sign-off command and the
project's own checks.

Open:

- Four mutants survive in the sign-off draw: the output FIFO's write count
  and the crossbar's stage_valid without reset, and two faults of the link
  receivers' enable delay for route 3 of each link. None of them can change
  an output while the clocks and resets keep to the specification, so no run
  is aimed at them (tb/README.rst gives the reason for each). The two
  "never reset" survivors would show only if core_clk stopped during a reset.
- The read side change since release 1.1 (doc/plan.rst, Read side;
  doc/design_review.rst, rows 18, 28 and 30 to 35) is not released. In its
  best placement so far (runs/read-side-1.rst, pass 4b) every read register
  stands within 24.1 um of its B_DOUT pin against release 1.1's 228 of 256
  over 50 um, the SRAM reads keep about 1 ns at global route, every transfer
  between the rate loop and an SRAM is register to pin, and the clock trees
  stay within their skew and insertion limits. But its global route misses
  setup by 0.454 ns in the crossbar (the Farrow stands split on both sides of
  the histories in band B), so the 0.376 ns setup goal is not met, and the
  clock pin slew reads up to 0.161 ns at global route against the tree stage's
  0.13 ns. Routed, it read -0.182 ns of setup before the ECO and -0.020 ns
  after the ECO's setup repair (one crossbar endpoint), and shift and capture
  insertion was over 2.7 ns (up to 3.734 ns, fhb_clk), because a buf_1 from
  placement stood behind the scan_clk port buffer. The tree stage now removes
  such buffers, which brings the tree stage's shift insertion to 2.371 ns at
  most, but that tree has not been routed. The flow has not been through
  sign-off, and its views are not committed (signoff/pending).
- The route state change (doc/plan.rst, RTL freeze) has no layout. With
  the changed rate loop the loop's one-cycle carry path became the worst
  path: the tree stage's repair stalled at -0.882 ns, and after the phase add
  was split the placer spread the loop's cycle over its 956 um region
  (-5.002 ns). A slot region at the loop's centre brought placement to
  -0.783 ns and the tree stage to -0.346 ns, but global route first
  overflowed by 25 tracks at the slot region's edge, then stopped in its
  repair on a clock net (GRT-0183), and finally stopped on congestion after
  its second repair, with the loop's rd registers at -0.865 ns
  (runs/route-state-1.rst). The metal derating and the clock nets' default
  rule that came out of these runs are in the flow, but no layout has passed
  global route with them. So there are no views, sign-off, gatesim or restart
  test on a netlist of the changed RTL, and the pin tolerance check, the
  clock check with the narrowed reset spread exclusions and the boundary
  constraints with the tolerance have not run on a layout.
- With a link that returns while air_clk is stopped, a route takes its base
  only when rounds run again, so its relock counts from the later of the two
  returns (doc/design_review.rst, row 41). No bench run overlaps two stops.
- test=wound_up checks the mute count at the built FARROW_ORDER 2, where the
  history is full either way, so the fault at order 4 that the change mends
  is not simulated (tb/README.rst).
- The channel through the middle rows carries every net between the bands. In
  release 1.1 the write count select and the read enable crossed it inside one
  core cycle. The read side flow leaves only request wires and the Gray
  pointers there, but it is not released either.
- The kit's extra DRC rules are not run: on this die two of their
  single-threaded parts had not ended when the command's 180-minute time-out
  stopped them (runs/signoff-3.rst).
- The size is about 47,700 instances against the 32,000 of the requirements,
  at the smallest accepted interpolator order (doc/plan.rst, Sizing).
- The ECO stage's fanout repair can put a sg13g2_buf_1 in front of a long
  routed net, and its retry after a detailed-route stop on a pin without
  access (DRT-1231) has never run.
- The scan capture simulation compares one pattern through one capture
  cycle, without timing, and leaves out the 256 SRAM read registers (they
  capture the SRAM's last read, which no chain sets) and the first stages of
  the 8 write pointer synchronizers' bit 8 (tests/capture). The SRAMs
  themselves are not tested in any mode.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, and the cell wrappers |
| model/ | the cycle-level reference model |
| tb/ | the top-level testbench (tb/README.rst lists its runs) |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | ORFS settings, the project's hooks and the ECO stage; flow/checks/ the floorplan, clock and view checks |
| signoff/ | the sign-off configuration, its locked limits and the supply feed points |
| views/ | the abstract LEF and the slow and fast Liberty models of the signed layout, written by `make views` |
| tests/ | the scan flush, scan capture and four-state reset simulations, and inputs that the checks were seen to fail on |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records and the runs table (runs/runs.rst) |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Nothing from the kit is copied into the repository.
The congestion maps of the run records need Debian's xvfb, because OpenROAD
writes its routing heat map only with the GUI (flow/congestion_dump.tcl); no
make target or CI step uses it.

## Building and testing

`build/` holds every result. The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/vyborg_crx.toml --only lock,design,bench,mutants,coverage`,
then synthesis, floorplan, scan stitching and global placement, the floorplan
and scan chain check and `signoff run --early` on the placed database (17
minutes on 3 threads for 6e8adef, whose flow through placement equals release
1.1's, and 13 minutes 20 seconds on 2 threads for 6695b60, with the read side
and slot region placement, beside a 14-thread routing run, run by `.ci/run`
with an empty environment). Single stages are `make synth`,
`make floorplan`, `make place`, `make check-floorplan`, `make early` and
`make function`.

`make signoff` builds the routed block in build/flow-route (`make cts`,
`make grt`, `make route`, `make final`: clock and reset trees, shift-mode hold
repair, global and detailed routing, fill cells, GDS), repairs the routed
layout on extracted parasitics (`make eco`: func, then shift hold and capture
hold where they miss), writes the supply feed points
(`make power-sources`) and the hand-off views (`make views`: GDS, abstract LEF,
Liberty for the slow and fast corners, netlist, SPEF and the SDC of the three
modes, each read back), runs `signoff run signoff/vyborg_crx.toml`, which also
holds the committed LEF and Liberty to the fresh ones, and then the project's
own checks on the final layout (`make own-checks`): the floorplan and scan
chain check, the read register distance (`make check-read-registers`),
skew, insertion delay and reset release spread in the three modes (`make
check-clocks`), the core_clk and cfg_clk pin tolerance at both corners
(`make check-clock-pair`), the four-state reset simulation of the final
netlist (`make xcheck`), the scan flush through every chain (`make
scan-flush`) and the scan capture simulation on the stitched placement and the
final netlist (`make scan-capture`).
`FINAL_VARIANT=base` points sign-off, views and checks at the layout before
the ECO. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

Each stage is redone only when the content of its inputs changes.
