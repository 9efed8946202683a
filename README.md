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

![Placed layout, run ci-1](runs/place.png)

The picture is the placed design of run ci-1 (runs/ci-1.rst): the eight SRAMs
in outline, the rate loop green, the Farrow blue, the crossbar purple, the
output FIFO cyan and the register file pink.

**The design is not signed off.** The RTL is frozen at commit c003436
(doc/plan.rst, RTL freeze). The flow now runs through scan stitching, clock and
reset trees, shift-mode hold repair, global and detailed routing
(build/flow-route). The first routed layout was checked by part of the sign-off
(runs/signoff-1.rst): setup -4.758 ns, hold -0.158 ns, clock slew, fanout and
scan_en's slew miss, 103 antenna violations remain; IR drop, routing, grid,
crossings, equivalence and the gate-level bench pass. No whole sign-off run has
been made yet, so no item stands in signoff/pending.

## Targets and results

"Not measured" means the stage that gives the figure has not been run yet.

| target | limit | measured | source |
|---|---|---|---|
| route throughput (`bench_route_msps`) | at least 122.88 Msps | 122.88 | signoff bench, test=workload |
| relock after a clock return (`bench_relock_us`) | at most 20 us | 17.16 | signoff bench, test=restart |
| latency change across a stop (`bench_latency_shift_samples`) | at most 1.0 air sample | 0.11 | signoff bench, test=restart |
| restart test on the netlists | passes | passes on the synthesized and the placed netlist (gatesim, 16 of 16) | signoff gatesim on the stitched placement of c867c70 |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | signoff mutants, CI of c867c70 |
| line and branch coverage | 90% each | 100%, 99.6% | signoff coverage, CI of c867c70 |
| size | about 32,000 instances | 47,697 at synthesis | signoff size, c003436's RTL |
| utilization at the floorplan | 53% | 52.9% | floorplan check, runs/floorplan-check.rst |
| outline | 1.8:1, east-west | 1.800:1 (2,340.48 x 1,300.32 um die) | floorplan check |
| region density before the tree | at most 60% | 54.2% (band A) | floorplan check on the stitched placement |
| scan chains | ten, one tree each | ten, 152 to 882 flops, flush passes | floorplan check, scan flush on cts-4 (runs/cts-4.rst) |
| setup and hold, both modes, both corners | no negative slack | func, global route: core_clk setup -1.867 ns (9 endpoints), hold +0.004 ns, other clocks met; shift hold repaired to +0.100 ns after the tree | runs/grt-2.rst |
| clock skew, insertion delay | 0.6 ns, 2.7 ns per domain | global route: core_clk 0.591 ns and 2.734 ns, cfg_clk 0.271 ns and 2.844 ns (insertion over), others met | runs/grt-2.rst |
| recovery and removal, reset arrival spread | met, 1.0 ns | global route: recovery +4.03 ns, removal +0.50 ns, spread 0.868 ns at most | runs/grt-2.rst |
| detailed routing | no violation | 0 router violations, 103 antenna violations | runs/signoff-1.rst |
| static IR drop | 2.5% per rail | 0.18% VDD, 0.13% VSS at 86.8 mW | runs/signoff-1.rst (partial sign-off) |
| setup and hold after routing | no negative slack | setup -4.758 ns (114 endpoints), hold -0.158 ns (55) | runs/signoff-1.rst |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
table (doc/design_review.rst), the reference model, every RTL unit at full
size, the top-level testbench, coverage in CI, the constraints for both modes,
scan stitching with its chain check and flush simulation, the clock and reset
trees with the project's balancing, the shift-mode hold repair, the flow through
detailed routing, and the sign-off configuration for crossings, structure,
inserted scan ports and the supply feed points (crossings, structure, equiv,
rtl, size and gatesim pass on the stitched placement).

Open:

- The whole sign-off run (`make signoff`) has not been made. The flow's own
  antenna check and repair spend about 27 minutes per pass on one thread,
  because scan_en reaches 6,680 pins without a buffer tree (the resizer leaves
  nets under case analysis alone).
- core_clk misses setup by 1.867 ns at global route on the rate loop's read
  address, behind a route about three times the placement's estimate.
- core_clk and cfg_clk insertion is over 2.7 ns. The tree's root and repeater
  spacing give about 0.4 ns back in trials (runs/grt-2.rst), not yet in the flow.
- The plan's unit regions: without fences the rate loop lands in band A and
  the Farrow in band B (runs/place-regions.rst).
- The size is about 47,700 instances against the 32,000 of the requirements,
  at the smallest accepted interpolator order (doc/plan.rst, Sizing).
- IR drop, DRC, LVS and the hand-off views of a final layout.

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
