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

**The design is not signed off.** The CI flow stops at global placement. A
separate flow (`make cts`, `make grt`) has taken commit edaa735's RTL through
clock trees and global routing, where core_clk still misses setup. Detailed
routing, GDS and a whole sign-off run are still to come.

## Targets and results

Figures from commit d02a27e and later unless a run is named. "Not measured"
means the stage that gives the figure has not been run yet.

| target | limit | measured | source |
|---|---|---|---|
| route throughput (`bench_route_msps`) | at least 122.88 Msps | 122.88 | signoff bench, test=workload |
| relock after a clock return (`bench_relock_us`) | at most 20 us | 17.16 | signoff bench, test=restart |
| latency change across a stop (`bench_latency_shift_samples`) | at most 1.0 air sample | 0.11 | signoff bench, test=restart |
| mutants caught | 85% of 30, 70% of 20 | 90%, 90% | signoff mutants (commit 4c1e7af) |
| line and branch coverage | 90% each | 100%, 99.6% | signoff coverage (commit ad8605d) |
| size | about 32,000 instances | 47,705 at synthesis | runs/place-5.rst |
| utilization at the floorplan | 53% | 52.91% | runs/place-5.rst, floorplan check |
| outline | 1.8:1, east-west | 1.800:1 (2,340.48 x 1,300.32 um die) | runs/place-5.rst |
| region density before the tree | at most 60% | 55.9% (band A) | runs/place-5.rst |
| core_clk setup after placement | within about 5% (-0.38 ns) | +0.123 ns, every clock met | runs/place-5.rst |
| setup and hold, both modes, both corners | no negative slack | func, global route: core_clk setup -0.443 ns, hold +0.084 ns, other clocks met; shift not measured | runs/grt-1.rst (commit edaa735) |
| clock skew, insertion delay | 0.6 ns, 2.7 ns per domain | global route: core_clk 0.650 ns and 2.829 ns (both over), others met | runs/grt-1.rst (commit edaa735) |
| recovery and removal, reset arrival spread | met, 1.0 ns | global route: recovery +4.46 ns, removal +0.19 ns, spread 0.573 ns at most | runs/grt-1.rst (commit edaa735) |
| static IR drop | 2.5% per rail | not measured | |
| restart test on the final netlist | passes | not run | |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review
table (doc/design_review.rst), the reference model, every RTL unit at full
size, the top-level testbench (`signoff run ... --only lock,design,bench,
mutants,coverage` passes), the constraints for both modes, and the flow through
global placement with the floorplan check and the early sign-off.

Open:

- Timing closure after the tree: core_clk misses by 0.443 ns at global route
  in the crossbar's accumulate stage, and its insertion and skew are over.
  Detailed routing, GDS and the hand-off views.
- Scan chains: stitching and the flush simulation work on a placed design
  (runs/scan-1.rst), but are not in the flow yet, so scan_out is still tied
  low in the flow's netlist.
- The plan's unit regions: without fences the rate loop lands in band A and
  the Farrow in band B. Fencing the plan's units east overfills the east
  region (runs/place-regions.rst).
- The size is about 47,000 instances against the 32,000 of the requirements,
  at the smallest accepted interpolator order (doc/plan.rst, Sizing).
- The project's own checks on the final layout. The four-state reset check
  (`make xcheck`, runs/xcheck-1.rst) passes on the synthesized netlist, and
  the skew, insertion and reset spread check (`make check-clocks`,
  runs/check-clocks-1.rst) runs on a first tree, where core_clk's insertion
  and every reset spread still miss. The scan flush, the IR drop and the whole
  sign-off run are still to come.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, and the cell wrappers |
| model/ | the cycle-level reference model |
| tb/ | the top-level testbench (tb/README.rst lists its runs) |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS settings and the project's hooks, flow/checks/ the floorplan check |
| signoff/ | the sign-off configuration and its locked limits |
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
then synthesis, floorplan and global placement, the floorplan check and
`signoff run --early` on the placed database (about 20 minutes on 8 threads).
Single stages are `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make early` and `make function`, and the own checks
are `make xcheck` and `make check-clocks`. Each stage is redone
only when the content of its inputs changes.
