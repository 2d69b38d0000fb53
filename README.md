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

**Status: lane signed off, top not signed off.** The lane partition passes
its whole sign-off run (SIGNOFF PASS psr_lane, `runs/psr_lane_signoff2.rst`).
The top is routed, streamed to GDS with the four lanes and has had one whole
sign-off run (`runs/psr_top_signoff.rst`), which failed on one 2.4 ps hold
miss at FF, 9 clock pins over the 60 ps slew limit at TT, 28 pins over the
slew limit at SS and the missing figure record. These four stand in
`signoff/pending`. DRC, LVS, crossings, equivalence, IR drop and the levels
check passed. Revision B is not started.

## Targets and measured results

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 943 ps at SS, 0.63 V, 100 C | sign-off runs: lane +11.0 ps; top +45.3 ps on the lane's routed views; flat +11.0 ps | `runs/psr_lane_signoff2.rst`, `runs/psr_top_signoff.rst`, `runs/psr_checks.rst` |
| Placed timing within 5% of the period (issue target for placement, -47 ps) | met at both levels | as above |
| Hold, uncertainty 8 ps | lane signed off: +33.5 ps SS, +19.0 ps TT, +10.4 ps FF | `runs/psr_lane_signoff2.rst` |
| Throughput one resolution per lane per cycle, 4.24 G/s | 4.0 resolutions per cycle over the workload's steady window, so 4.24 per ns | bench run `test=workload` in the function sign-off of commit f2c6a2d |
| Request to result at most 12 cycles | 11 cycles, asserted on every result in every bench run | every bench run |
| About 110,000 placed cells, 24,000 per lane, 14,000 top | routed: lane 26,282, top 9,566, 114,694 in all (+4.3%) | `scripts/check_vt_share.tcl` on the final databases |
| 52 SRAM macros | 12 per lane, 4 in the top | floorplan check |
| Clock insertion at most 595 ps, skew at most 100 ps | flat across 18,714 core_clk flops of both levels: 565.8 ps and 50.2 ps at SS, 429.0 ps and 36.3 ps at TT, 354.1 ps and 32.8 ps at FF (the check itself fails on five unannotated nets) | `scripts/check_flat_timing.sh`, `runs/psr_checks.rst` |
| SLVT at most 32% of cells | lane 8.3%, top 3.3%, resolver 7.9% | `scripts/check_vt_share.tcl` on the final databases |
| Top strip about 6:1, lanes about 2:1 (2.2:1 planned), 52% start | top 943.8 x 155.0 um core, 6.09:1; lane 221.1 x 99.4 um, 2.23:1, 54.4% | `scripts/check_floorplan.tcl` |
| Channels between partitions at most 12 um | 10.04 um | `scripts/check_floorplan.tcl` |
| Edges: lookups north, results south, configuration west | all 569 top signal pins and 246 lane pins on their planned edges | `scripts/check_floorplan.tcl` |
| Layers: lane M1 to M6, top M1 to M7, power M8 and M9 | flow settings match the specification | `scripts/check_floorplan.tcl` |
| Static IR drop at most 3% (2.2% top, 0.8% lane) | lane 0.21% at 78.5 mW of workload power; top 1.40% VDD and 1.43% VSS at its bumps (335.6 mW); lane and top together 1.60% VDD and 1.62% VSS against 3% (`scripts/check_ir_sum.tcl`); top in `runs/psr_top_signoff.rst` | `runs/psr_lane_signoff2.rst` |
| Full scan, clock gating, modes func and shift | every flop a scan flop; 4 chains per lane, 19 at the top ports; 51 clock gates per lane; scan shift simulation passes through all 19 chains of the placed top | `scripts/scan_shift/run.sh` |
| Lane routing on M2 to M6 | 0 global-route overflow, 0 router violations, 0 DRC markers beyond the stock ones, LVS passed | `runs/psr_lane_signoff2.rst` |
| Lane sign-off timing (extracted) | setup +11.0 ps SS; hold +33.5 SS / +19.0 TT / +10.4 FF ps; insertion 224 ps, skew 30 ps, clock slew 24.9 ps | `runs/psr_lane_signoff2.rst` |
| Revision B (472 ps budgets, pipes 2 and 3 east) | not started | – |

Figures that rest on the SRAMs' typical-only timing views are estimates.
Each figure names the run that made it, and each run record names its
commit. The landing checks (`.ci/run`) last passed on a clean checkout at
commit 6a5e285, in 23 min 51 s with 3 threads a tool.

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
and 19 of 20 in control logic at the top, 100% at the lane), RTL freeze, and
the lane partition, which passes its whole sign-off run.

Open:
- The top's four sign-off misses (`signoff/pending`): hold -2.4 ps at FF on
  one scan input, clock pin slew up to 65.0 ps at TT against 60 ps on one
  gated tree, 28 pins up to 0.3955 ns of slew at SS against 0.32 ns, and the
  figure record. The flow now repairs hold to 15 ps and keeps a 25% slew
  margin (commit 6d2b485), which has not been run; the signed-off database was
  built by the flow of commit 2342a12. No ECO stage is written yet.
- Own check, flat timing across both levels (`scripts/check_flat_timing.sh`
  on the two sign-off folders): FAIL, because five of the top's clock
  padding buffers (`tap_pad_*`, `trunk_pad_*`) drive nets without
  parasitics. Its figures otherwise: setup +11.0 ps and hold +17.4 ps at SS,
  hold -2.4 ps at FF (the top's pending miss), clock insertion and skew
  565.8 and 50.2 ps at SS, 429.0 and 36.3 ps at TT, 354.1 and 32.8 ps at FF
  (`runs/psr_checks.rst`).
- The top's placed slack swung between +76 and -46.8 ps over runs before one
  setup repair was added after detailed placement. Every miss was on the
  core logic reset, which one register at the west end drives 700 um along
  the band (`runs/psr_top_place.rst`). A copy of the last reset delay
  register for each lane would shorten it, but synthesis merges equal
  registers into one (a four-copy trial in Yosys kept one flop), so the RTL
  is unchanged and the flow's repair carries the path.
- The lane's 3,718 hold buffers stand mostly on scan paths; a stitch that
  follows the clock tree's leaves would need fewer.
- Two mutants survive at the top's function sign-off (`runs/rtl_freeze.rst`):
  `!pending` stuck at 1 in the lane agent's accept (the top never sends a
  lane a second command while one is pending, so no port shows it), and the
  lane's `entry_live` reset stuck off (the next stage is reset in the same
  cycle). The bench has no case that tells either apart yet.
- `RANGE_ENTRIES` is at its largest accepted value, 48, and the lane is still
  under the 24,000-cell estimate (21,046 placed); nothing is added to reach
  the size.
- A single `make signoff` from an empty build has not been run end to end
  (its stages were run one by one by the same targets); `make -n signoff`
  shows the sequence.
- Revision B.
