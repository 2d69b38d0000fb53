# Navarrete-PSR

Navarrete-PSR is the SR-MPLS Flexible Algorithm prefix-SID resolver of a
provider router ASIC, built in ASAP7 for a 943 ps clock (1.06 GHz) at the slow
corner. It resolves the top label of each packet for four packet pipes, one
lookup per pipe per cycle, through a range select, a SEC-DED protected SID
table, a weighted ECMP member table and a neighbor SRGB translate, with the
result 11 cycles after the request. It is built as a lane partition
(`psr_lane`, 12 SRAMs, placed four times) and a top (`psr_top`, four neighbor
SRAMs, the translate stages and the configuration unit): 52 SRAM macros in
all.

![Placed top, revision A](runs/psr_top_placed.png)

The picture is the placed top of the run recorded in
`runs/psr_top_place.rst`, with the four lanes in a row over the band that
holds the neighbor SRAMs.

**Status: not signed off.** Both levels are placed at full size from the
committed files and meet the clock at placement. The lane is routed, streamed
to GDS and has had one whole sign-off run (`runs/psr_lane_signoff.rst`):
timing, clocks, routing, DRC and LVS passed, and scan_en slew, parasitics on
four scan output nets, power, IR drop and the figure record failed. They are
listed in `signoff/pending`. The flow fixes for the first two are committed
but the lane has not been routed again with them. The top's tree and routing,
its sign-off run and revision B are not done. The open
items are listed under Status below and in `signoff/pending`.

## Targets and measured results

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 943 ps at SS, 0.63 V, 100 C | lane +35.3 ps at placement (ideal clocks), +9.8 ps after its clock tree; top +86.2 ps at placement on views of the placed lane | `runs/psr_lane_place.rst`, `runs/psr_lane_cts.rst`, `runs/psr_top_place.rst` |
| Placed timing within 5% of the period (issue target for placement, -47 ps) | met at both levels | as above |
| Hold, uncertainty 8 ps | lane after its tree: +33.1 ps SS, +12.7 ps FF | `runs/psr_lane_cts.rst` |
| Throughput one resolution per lane per cycle, 4.24 G/s | 4.0 resolutions per cycle over the workload's steady window, so 4.24 per ns | bench run `test=workload` in the function sign-off of commit f2c6a2d |
| Request to result at most 12 cycles | 11 cycles, asserted on every result in every bench run | every bench run |
| About 110,000 placed cells, 24,000 per lane, 14,000 top | lane 21,046 placed at `RANGE_ENTRIES` 48 (26,016 after the tree, with 3,966 hold buffers); top 7,705 placed; 91,889 in all at placement (four lanes at 21,046), 0.84 of the estimate | `runs/psr_lane_cts.rst`, `scripts/check_vt_share.tcl` |
| 52 SRAM macros | 12 per lane, 4 in the top | floorplan check |
| Clock insertion at most 595 ps, skew at most 100 ps | lane alone 250 ps mean, 44 ps skew at SS (placement parasitics); flat figure not measured yet | `runs/psr_lane_cts.rst` |
| SLVT at most 32% of cells | lane 12.3%, top 3.1%, resolver 11.6% at placement | `scripts/check_vt_share.tcl` on the placed databases |
| Top strip about 6:1, lanes about 2:1 (2.2:1 planned), 52% start | top 943.8 x 155.0 um core, 6.09:1; lane 221.1 x 99.4 um, 2.23:1, 54.4% | `scripts/check_floorplan.tcl` |
| Channels between partitions at most 12 um | 10.04 um | `scripts/check_floorplan.tcl` |
| Edges: lookups north, results south, configuration west | all 569 top signal pins and 246 lane pins on their planned edges | `scripts/check_floorplan.tcl` |
| Layers: lane M1 to M6, top M1 to M7, power M8 and M9 | flow settings match the specification | `scripts/check_floorplan.tcl` |
| Static IR drop at most 3% (2.2% top, 0.8% lane) | not measured by sign-off yet (pending); the flow's own analysis of the routed lane read 1.42% VDD and 1.36% VSS at 84 mW, over the lane's 0.8%; a top estimate is in `runs/psr_top_grid.rst` | `runs/psr_lane_signoff.rst` |
| Full scan, clock gating, modes func and shift | every flop a scan flop; 4 chains per lane, 19 at the top ports; 51 clock gates per lane; scan shift simulation passes through all 19 chains of the placed top | `scripts/scan_shift/run.sh` |
| Lane routing on M2 to M6 | 0 global-route overflow, 0 router violations, 0 DRC markers beyond the stock ones, LVS passed | `runs/psr_lane_route.rst`, `runs/psr_lane_signoff.rst` |
| Lane sign-off timing (extracted) | setup +12.9 ps SS; hold +29.2 SS / +18.3 TT / +10.4 FF ps; insertion 232 ps, skew 45 ps, clock pin slew 29.3 ps at TT | `runs/psr_lane_signoff.rst` |
| Revision B (472 ps budgets, pipes 2 and 3 east) | not started | – |

Figures that rest on the SRAMs' typical-only timing views are estimates.
Each figure names the run that made it, and each run record names its
commit. The landing checks (`.ci/run`) last passed on a clean checkout at
commit 51ad37c, in 17 min 13 s.

## Test command

```
.ci/run
```

It installs the Debian packages it needs, then runs `make ci`: the function
sign-off (lock, design, bench, coverage, mutants) of both levels, the lane
through placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
early sign-off of the placed lane and the synthesized top, and the floorplan
and scan target check of the placed lane.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`,
platform asap7), Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. Only SIGNOFF PASS from `signoff run` at every level counts as signed
off.

## Building

| Command | What it builds |
|---|---|
| `make psr_lane-place` | the lane through synthesis, floorplan and placement (`build/psr_lane/...`) |
| `make psr_lane-cts` | the lane's clock tree and repair |
| `make psr_top-place` | the top through placement, on views of the placed lane |
| `make checks` | the project's own checks (scan shift, four-state, Vt share, flat timing) |
| `make check-faults` | each own check on a planted fault |
| `make help` | the other targets |

`build/` should be a link to a folder outside the checkout. Each stage is
redone when the content of its inputs changes, so one `make` rebuilds every
result from the committed files.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking,
  power and the derivation of sizes and budgets.
- `doc/interface.rst`: ports, registers, table and packet formats, and the
  outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests
  that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each.

## RTL freeze

The RTL is frozen at commit 585bf65. The function sign-off of both levels
passes on it, with 100% of lines and 99.4% (top) and 98.3% (lane) of
branches covered (`runs/rtl_freeze.rst`), and coverage runs in CI. Any later
RTL change gives its reason from a report, a review or a failing test, in its
commit and under `runs/`.

## Status

Closed: the specification, the reference model and the self-checking bench
(ten runs, all passing, 100% of lines, 99.4% of branches, mutants 29 of 30
and 19 of 20 in control logic at the top, 100% at the lane), both levels
placed at full size within the clock, the lane's clock tree.

Open:
- The lane's pending items (`signoff/pending`), a new route with the
  committed scan_en and naming fixes, and a lane grid that meets 0.8% drop.
- The top's clock tree, routing, GDS and whole sign-off run, and the flat
  timing and clock figures across both levels.
- The top's placed slack swung between +76 and -46.8 ps over runs before one
  setup repair was added after detailed placement. Every miss was on the
  core logic reset, which one register at the west end drives 700 um along
  the band (`runs/psr_top_place.rst`). A copy of the last reset delay
  register for each lane would remove it and keep the cycle count; the RTL
  has not been changed yet.
- The lane's `scan_en` pin carries 5.26 pF in the routed view until the lane
  is routed again with `scan_en` buffered.
- `RANGE_ENTRIES` is at its largest accepted value, 48, and the lane is still
  under the 24,000-cell estimate (21,046 placed); nothing is added to reach
  the size.
- Revision B.
