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

![Routed layout, run signoff-3](runs/signoff-3.png)

The picture is the routed layout of run signoff-3 (runs/signoff-3.rst): the
eight SRAMs in outline, the rate loop green, the Farrow blue, the crossbar
purple, the output FIFO cyan and the register file pink.

**The design is not signed off.** The RTL is frozen at commit c003436
(doc/plan.rst, RTL freeze). The latest whole sign-off run, `make signoff` from a
clean checkout of c3cdb2f (runs/signoff-3.rst, figures in runs/signoff.csv,
written by `signoff run --record`), routed with no router or antenna
violation, and hold in both modes, DRC (the kit's main rules), LVS, IR drop,
lock, bench, coverage, mutants, equivalence, crossings and gatesim pass. Setup
misses by 2.561 ns in the rate loop, and slew, capacitance, clock-pin slew,
core_clk skew (by 9 ps), the core reset spread and shift-mode insertion delay
miss. Every miss stands in signoff/pending with its figure. The kit's extra
DRC rules are left out, as the sign-off command does at a release of a block
over 10,000 cells, because on this die two of their single-threaded parts
had not ended when the command's 180-minute time-out stopped them
(runs/signoff-3.rst).

## Targets and results

"Not measured" means the stage that gives the figure has not been run yet.

| target | limit | measured | source |
|---|---|---|---|
| route throughput (`bench_route_msps`) | at least 122.88 Msps | 122.88 | signoff bench, test=workload, runs/signoff-3.rst |
| relock after a clock return (`bench_relock_us`) | at most 20 us | 17.16 | signoff bench, test=restart, runs/signoff-3.rst |
| latency change across a stop (`bench_latency_shift_samples`) | at most 1.0 air sample | 0.11 | signoff bench, test=restart, runs/signoff-3.rst |
| restart test on the netlists | passes | passes on the synthesized and the final netlist (gatesim, 16 of 16) | signoff gatesim, runs/signoff-3.rst |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | signoff mutants, CI of c867c70 |
| line and branch coverage | 90% each | 100%, 99.6% | signoff coverage, CI of c867c70 |
| size | about 32,000 instances | 47,697 at synthesis | signoff size, c003436's RTL |
| utilization at the floorplan | 53% | 52.9% | floorplan check, runs/floorplan-check.rst |
| outline | 1.8:1, east-west | 1.800:1 (2,340.48 x 1,300.32 um die) | floorplan check |
| region density before the tree | at most 60% | 54.2% (band A) | floorplan check on the stitched placement |
| scan chains | ten, one tree each | ten, 152 to 882 flops, flush passes | floorplan check, scan flush on cts-4 (runs/cts-4.rst) |
| setup and hold, both modes, both corners | no negative slack | setup -2.561 ns (79 endpoints); hold met (+0.050 ns) | signoff slack, runs/signoff-3.rst |
| clock skew, insertion delay | 0.6 ns, 2.7 ns per domain | core_clk 0.609 ns (over) and 2.618 ns; cfg_clk 0.163 and 2.366 ns; fha, fhb, air met; shift mode insertion 2.964 to 3.411 ns from scan_clk (over) | own check_clocks, runs/signoff-3.rst |
| recovery and removal, reset arrival spread | met, 1.0 ns | recovery and removal met; core spread 1.260 ns (over), others at most 0.545 ns | signoff slack and own check_clocks, runs/signoff-3.rst |
| clock-path slew | 150 ps | 354.3 ps on 11 of 6,572 clock pins (typical corner) | signoff clocks, runs/signoff-3.rst |
| detailed routing, antennas, DRC, LVS | no violation | 0 router violations, antenna passes, main DRC rules clean (extra rules not run), LVS passes | runs/signoff-3.rst |
| static IR drop | 2.5% per rail | passes at 88.1 mW | signoff ir, runs/signoff-3.rst |
| four-state reset check, scan flush | pass | pass on the final netlist | own checks, runs/signoff-3.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
table (doc/design_review.rst), the reference model, every RTL unit at full
size, the top-level testbench, coverage in CI, the constraints for both modes,
scan stitching with its chain check and flush simulation, the clock, reset and
scan enable trees with the project's balancing, shift-mode hold repair, the
flow to GDS with antenna repair, and `make signoff`, which rebuilds everything
from a clean checkout and runs the sign-off command and the project's own
checks (runs/signoff-3.rst).

Open (signoff/pending holds each with its figure):

- Setup in the rate loop (-2.561 ns, 79 endpoints), and the slew and
  capacitance misses on the same long nets. The loop fills band A and reaches
  band B round the SRAM rows; a placement region for it was tried and made the
  tree stage worse (runs/place-7.rst).
- core_clk skew (0.609 ns), the core reset's arrival spread (1.260 ns) and
  shift-mode insertion delay (up to 3.411 ns from scan_clk).
- Clock-pin slew behind history clock gates (354.3 ps on 11 pins).
- The kit's extra DRC rules, which are not run.
- No hold or timing ECO on the routed database yet.
- The size is about 47,700 instances against the 32,000 of the requirements,
  at the smallest accepted interpolator order (doc/plan.rst, Sizing).
- Hand-off views (`make views`) of a signed-off layout.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, and the cell wrappers |
| model/ | the cycle-level reference model |
| tb/ | the top-level testbench (tb/README.rst lists its runs) |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings and the project's hooks; flow/checks/ the floorplan and clock checks |
| signoff/ | the sign-off configuration, its locked limits and the supply feed points |
| tests/ | the scan flush and four-state reset simulations, and inputs that the checks were seen to fail on |
| doc/ | specification, interface, design review |
| runs/ | run records and the runs table (runs/runs.rst) |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Nothing from the kit is copied into the repository.

## Building and testing

`build/` holds every result. The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/vyborg_crx.toml --only lock,design,bench,mutants,coverage`,
then synthesis, floorplan, scan stitching and global placement, the floorplan
and scan chain check and `signoff run --early` on the placed database (about
20 minutes on 8 threads). Single stages are `make synth`, `make floorplan`,
`make place`, `make check-floorplan`, `make early` and `make function`.

`make signoff` builds the routed block in build/flow-route (`make cts`,
`make grt`, `make route`, `make final`: clock and reset trees, shift-mode hold
repair, global and detailed routing, fill cells, GDS), writes the supply feed
points (`make power-sources`), runs `signoff run signoff/vyborg_crx.toml` and
then the project's own checks on the final layout (`make own-checks`): the
floorplan and scan chain check, skew, insertion delay and reset release spread
in both modes (`make check-clocks`), the four-state reset simulation of the
final netlist (`make xcheck`) and the scan flush through every chain
(`make scan-flush`). `make views` writes the hand-off views (GDS, abstract LEF,
Liberty for the slow and fast corners, netlist, SPEF and the SDC of both
modes) into build/views.

Each stage is redone only when the content of its inputs changes.
