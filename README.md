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

![Routed top, revision A](runs/psr_top_routed.png)

The picture is the routed top of the signed-off run
(`runs/psr_top_signoff2.rst`), with the four lanes in a row over the band
that holds the neighbor SRAMs, the translate stages and the configuration
unit. The routed revision B top, with pipes 2 and 3 leaving on the east
edge, is `runs/psr_top_revb_routed.png`.

**Status: both revisions pass sign-off at both levels in the working
build, and every own check passes on them; the design is not yet signed off
as a whole, because one `make signoff` from a clean checkout has not ended.**
Revision A's lane passes its whole sign-off run (SIGNOFF PASS psr_lane,
`runs/psr_lane_signoff2.rst`), and so does the top after its ECO round,
which repairs every hold path into the lanes (SIGNOFF PASS psr_top,
`runs/psr_top_signoff3.rst`), with flat timing across both levels at +3.29 ps
of hold at FF (`runs/psr_top_eco.rst`, `runs/psr_checks3.rst`). Revision B
is an ECO on the routed revision A databases (`runs/psr_top_revb.rst`):
SIGNOFF PASS psr_lane_revb, and SIGNOFF PASS psr_top_revb once the ECO round
checked its routed nets against the held ones and routed the three pairs
that broke M3 corner spacing again. The top's round meets the 472 ps
budgets (+18.0 ps at SS) within the late-change limits (173 of 10,452
instances, 1.66%). A clean checkout rebuilt the lane with a DEF byte for
byte the working build's, but one `make signoff` from a clean checkout has
not yet run to its end (`runs/make_signoff.rst`), so this is not yet
release 1.0.

## Targets and measured results

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 943 ps at SS, 0.63 V, 100 C | sign-off runs: lane +11.0 ps; top +38.9 ps on the lane's routed views; flat across both levels +11.03 ps | `runs/psr_lane_signoff2.rst`, `runs/psr_top_signoff2.rst`, `runs/psr_checks2.rst` |
| Placed timing within 5% of the period (issue target for placement, -47 ps) | met at both levels | as above |
| Hold, uncertainty 8 ps | lane sign-off +33.5 / +19.0 / +10.4 ps and top sign-off +28.4 / +16.8 / +3.5 ps at SS / TT / FF; flat +21.48 ps at SS and -0.03 ps at FF (a miss) | `runs/psr_lane_signoff2.rst`, `runs/psr_top_signoff2.rst`, `runs/psr_checks2.rst` |
| Throughput one resolution per lane per cycle, 4.24 G/s | 4.0 resolutions per cycle over the workload's steady window, so 4.24 per ns | bench run `test=workload` in the function sign-off of commit f2c6a2d |
| Request to result at most 12 cycles | 11 cycles, asserted on every result in every bench run | every bench run |
| About 110,000 placed cells, 24,000 per lane, 14,000 top | routed: lane 26,282, top 10,429, 115,557 in all (+5.1%) | `scripts/check_vt_share.tcl` on the final databases, `runs/psr_checks2.rst` |
| 52 SRAM macros | 12 per lane, 4 in the top | floorplan check |
| Clock insertion at most 595 ps, skew at most 100 ps | flat across 18,714 core_clk flops of both levels: 557.4 ps and 54.8 ps at SS, 423.4 ps and 40.9 ps at TT, 347.4 ps and 34.1 ps at FF | `scripts/check_flat_timing.sh`, `runs/psr_checks2.rst` |
| SLVT at most 32% of cells | lane 8.3%, top 4.5%, resolver 8.0% | `scripts/check_vt_share.tcl` on the final databases |
| Top strip about 6:1, lanes about 2:1 (2.2:1 planned), 52% start | top 943.8 x 155.0 um core, 6.09:1; lane 221.1 x 99.4 um, 2.23:1, 54.4% | `scripts/check_floorplan.tcl` |
| Channels between partitions at most 12 um | 10.04 um | `scripts/check_floorplan.tcl` |
| Edges: lookups north, results south, configuration west | all 569 top signal pins and 246 lane pins on their planned edges | `scripts/check_floorplan.tcl` |
| Layers: lane M1 to M6, top M1 to M7, power M8 and M9 | flow settings match the specification | `scripts/check_floorplan.tcl` |
| Static IR drop at most 3% (2.2% top, 0.8% lane) | lane 0.21% at 78.5 mW of workload power; top 1.40% VDD and 1.43% VSS at its bumps (335.6 mW); lane and top together 1.60% VDD and 1.62% VSS against 3% (`scripts/check_ir_sum.tcl`) | `runs/psr_lane_signoff2.rst`, `runs/psr_top_signoff2.rst` |
| Full scan, clock gating, modes func and shift | every flop a scan flop; 4 chains per lane, 19 at the top ports; 51 clock gates per lane; scan shift simulation passes through all 19 chains of the routed top with the lanes flat | `scripts/scan_shift/run.sh`, `runs/psr_checks2.rst` |
| Lane routing on M2 to M6 | 0 global-route overflow, 0 router violations, 0 DRC markers beyond the stock ones, LVS passed | `runs/psr_lane_signoff2.rst` |
| Lane sign-off timing (extracted) | setup +11.0 ps SS; hold +33.5 SS / +19.0 TT / +10.4 FF ps; insertion 224 ps, skew 30 ps, clock slew 24.9 ps | `runs/psr_lane_signoff2.rst` |
| Top routing on M1 to M7, power on M8 and M9 | 0 global-route overflow, 0 router violations, DRC (no class beyond a stock block's) and LVS pass | `runs/psr_top_signoff2.rst` |
| Top sign-off timing (extracted) | setup +38.9 ps SS; clock pin slew 40.7 ps at TT (limit 60); port register skew 18.8 ps at SS (limit 47.2); 0 pins over the 320 ps slew limit | `runs/psr_top_signoff2.rst` |
| Top ECO round, revision A | 15 hold cells added, 31 nets rerouted, 0 router violations, every other wire unchanged; flat hold at FF from -0.03 to +3.29 ps | `runs/psr_top_eco.rst`, `runs/psr_checks3.rst` |
| Revision B: lookup and result budgets 472 ps (lane lookup 545 ps) | sign-off setup at SS: lane +11.0 ps, top +20.1 ps; hold at FF: lane +10.4 ps, top +3.5 ps | `runs/psr_top_revb.rst` (sign-off runs of psr_lane_revb and psr_top_revb) |
| Revision B: pipes 2 and 3 on the east edge | 106 result pins on M4 within the band, 0.384 um apart, in bit order; 159 repeaters on pipe 2's nets | `runs/psr_top_revb.rst` |
| Revision B: at most 2% of instances added or moved, clock tree and SRAMs fixed | lane 0 of 26,294; top 159 added and 14 moved of 10,452 (1.66%), no clock cell touched | `runs/psr_top_revb.rst`, sign-off `frozen` of psr_lane_revb |
| Revision B sign-off | SIGNOFF PASS psr_lane_revb (29 passed) and SIGNOFF PASS psr_top_revb (30 passed, 335.8 mW); flat timing +11.03 ps setup at SS, +3.28 ps hold at FF; IR sum 1.60% VDD and 1.62% VSS; scan shift 19 of 19 chains; floorplan and ECO limits checks pass | `runs/psr_top_revb.rst` |

Figures that rest on the SRAMs' typical-only timing views are estimates.
Each figure names the run that made it, and each run record names its
commit. The landing checks (`.ci/run`) last passed on a clean checkout at
commit 6e20067, in 24 min 07 s with an empty HOME, on a machine busy with a
clean rebuild and a sign-off run (19 min 28 s at an earlier landing, on a
quiet machine).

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
| `make psr_top-eco` | the ECO round on the routed top (`flow/eco/eco_round.tcl`); `make psr_top-eco-null` runs it with no edit |
| `make psr_lane-revb psr_top-revb` | revision B of each level, by its ECO on revision A's routed database |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner and SDC of each mode, for each level and revision, in `build/handoff/` |
| `make signoff` | both revisions of every level from the committed files to GDS and hand-off views, the four whole sign-off runs and every own check; fails where one fails |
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
and 19 of 20 in control logic at the top, 100% at the lane), RTL freeze,
revision A of both levels with every own check (SIGNOFF PASS psr_lane,
SIGNOFF PASS psr_top after the ECO round, flat timing, scan shift, Vt share,
floorplans), the ECO round on routed databases, revision B of both levels
with every own check (SIGNOFF PASS psr_lane_revb and psr_top_revb, flat
timing, scan shift through all 19 chains, floorplan, ECO limits), and the
hand-off views of both revisions (`make handoff`).

Open:
- One `make signoff` from a clean checkout over both revisions has not
  ended (`runs/make_signoff.rst`). The first such run rebuilt the lane with
  the same DEF as the working build and the top through routing, and then
  found that its own command-line settings had entered every stage stamp,
  which commit 16faa4a fixed. A new clean run at that commit was going when
  this was written. Until one passes, the design is not signed off as a
  whole and the release is not named 1.0.
- The lane's hold buffers: 2,621 of 2,624 scan hold misses on the lane's
  tree come from skew between chain neighbours on different leaves, and a
  restitch along the tree cut the hold buffers from 3,718 to 709 at the
  clock tree stage with setup, hold and power unchanged
  (`runs/psr_lane_restitch.rst`). Routed and signed off as a trial, it kept
  the saving (789 hold buffers, 23,190 cells) but missed setup by 24.5 ps at
  SS on the configuration read-back register, where the router built two
  address decode nets with far more wire resistance than on the base. It is
  not in the flow until that path closes.
- Two mutants survive at the top's function sign-off (`runs/rtl_freeze.rst`).
  `!pending` stuck at 1 in the lane's accept is proved unreachable from the
  top's ports for every lane (`tests/one_command.sby`); the lane's
  `entry_live` reset stuck off is argued unreachable under resets of the
  specified minimum length, with no formal check.
- The sign-off's port budget check holds revision B's functional ports to
  at least revision A's 377 ps, since the locked limits bind first; the
  472 ps stand in revision B's constraints, which every timing check reads.
- The top's placed slack swung between +76 and -46.8 ps over runs before one
  setup repair was added after detailed placement. Every miss was on the
  core logic reset, which one register at the west end drives 700 um along
  the band (`runs/psr_top_place.rst`). A copy of the last reset delay
  register for each lane would shorten it, but synthesis merges equal
  registers into one (a four-copy trial in Yosys kept one flop), so the RTL
  is unchanged and the flow's repair carries the path. The top was not
  rebuilt in this record, so the choice stands.
- `RANGE_ENTRIES` is at its largest accepted value, 48. The routed lane has
  26,282 cells against the 24,000 estimate and the top 10,444 against
  14,000, 115,572 in all (+5.1% against 110,000).
