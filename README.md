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

**Status: release 1.0, signed off at both levels of both revisions.** One
`make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record` on a clean checkout of
commit ed56912, with an empty `build/`, built revision A and revision B of
both levels from the committed files and gave SIGNOFF PASS psr_lane,
SIGNOFF PASS psr_top, SIGNOFF PASS psr_lane_revb and SIGNOFF PASS
psr_top_revb, and every own check passed on both revisions
(`runs/make_signoff.rst`, *Release 1.0*). The machine stopped that command
once, in the lane's detailed routing; the same command in the same checkout
went on from the stages that its content stamps held (synthesis to the
clock tree) and ran to the end. Revision A's top closes its flat hold at the
lanes' pins by an ECO round on its routed database (`runs/psr_top_eco.rst`).
Revision B is an ECO on the routed revision A databases of both levels
(`runs/psr_top_revb.rst`): pipes 2 and 3's results leave on the east edge,
the ports meet the 472 ps budgets, and the top's round adds or moves 1.66%
of its instances with no clock cell touched. Release 1.0 is the commit
that holds this README; the commits after ed56912 change only the README,
the records under `runs/` and `runs/signoff.csv`, so its build equals the
one signed off.

## Targets and measured results

Revision A is the block as first closed; revision B is the timing and pin
ECO on revision A's routed databases (pipes 2 and 3's results on the east
edge, 472 ps port budgets). Every figure below comes from the release 1.0
run, one `make signoff` on a clean checkout at commit ed56912
(`runs/make_signoff.rst`, *Release 1.0*), unless its row names another run.

| Target (statement of work) | Revision A | Revision B | Run |
|---|---|---|---|
| Core clock 943 ps at SS, 0.63 V, 100 C | setup: lane +11.0 ps, top +38.9 ps on the lane's routed views, flat across both levels +11.03 ps | lane +11.0 ps, top +20.1 ps, flat +11.03 ps | sign-off runs and `scripts/check_flat_timing.sh` |
| Hold, uncertainty 8 ps | lane +33.5 / +19.0 / +10.4 ps and top +28.4 / +16.8 / +3.5 ps at SS / TT / FF; flat +3.29 ps at FF | lane as revision A; top +3.5 ps at FF; flat +3.28 ps at FF | as above |
| Port budgets | 377 ps on lookup and result ports | 472 ps (lane lookup 545 ps), held by revision B's constraints | `signoff/psr_top_revb.toml`, `doc/plan.rst` *Revision B* |
| Placed timing within 5% of the period (-47 ps) | met at both levels | no placement (ECO on the routed database) | `runs/psr_lane_place.rst`, `runs/psr_top_place.rst` |
| Throughput one resolution per lane per cycle, 4.24 G/s | 4.0 resolutions per cycle over the workload's steady window, so 4.24 per ns | the same, on revision B's netlist | the `bench` and `gatesim` checks of each sign-off run |
| Request to result at most 12 cycles | 11 cycles, asserted on every result in every bench run | 11 cycles, asserted by the bench on the revision B netlist | as above |
| About 110,000 placed cells, 24,000 per lane, 14,000 top | lane 26,282, top 10,444, 115,572 (+5.1%) in all | lane 26,282, top 10,603, 115,731 (+5.2%) in all | sign-off `size` and `placement` |
| 52 SRAM macros | 12 per lane, 4 in the top | the same, each in its revision A place | sign-off `macros` and `frozen` |
| Clock insertion at most 595 ps, skew at most 100 ps | flat across 18,714 core_clk flops: insertion and skew 557.4 and 54.8 ps at SS, 423.4 and 40.9 ps at TT, 347.4 and 34.1 ps at FF | the same, 557.4 and 54.8 ps at SS (no clock cell touched) | `scripts/check_flat_timing.sh` |
| SLVT at most 32% of cells | lane 8.3%, top 4.5%, resolver 8.0% | lane 8.3%, top 4.5%, resolver 8.0% | `scripts/check_vt_share.tcl` (revision B by hand, outside `make signoff`) |
| Top strip about 6:1, lanes about 2:1, 52% start | top 943.8 x 155.0 um core, 6.09:1; lane 221.1 x 99.4 um, 2.23:1 | outlines unchanged | `scripts/check_floorplan.tcl` |
| Die area at most 23,400 um² (lane), 151,100 um² (top) | lane 23,369 um², top 151,037 um² | unchanged | sign-off `goals` |
| Channels between partitions at most 12 um | 10.04 um | unchanged | `scripts/check_floorplan.tcl` |
| Edges: lookups north, results south, configuration west | all 569 top signal pins and 246 lane pins on their planned edges | pipes 2 and 3's 106 result pins on the east edge on M4, in bit order; the others unchanged | `scripts/check_floorplan.tcl` |
| Layers: lane M1 to M6, top M1 to M7, power M8 and M9 | routed within them, 0 overflow, 0 router violations, DRC and LVS pass | the same | sign-off `routing`, `drc`, `lvs` |
| Static IR drop at most 3% (2.2% top, 0.8% lane) | lane 0.21%, top 1.40% VDD and 1.43% VSS at its bumps; lane and top together 1.60% VDD and 1.62% VSS | lane and top together 1.60% VDD and 1.62% VSS | sign-off `ir`, `scripts/check_ir_sum.tcl` |
| Power (workload) | lane 78.5 mW, top with four lanes 335.6 mW | lane 78.5 mW, top 335.8 mW | sign-off `power` |
| Full scan, modes func and shift | every flop a scan flop, 4 chains per lane, 19 at the top ports; scan shift passes through all 19 chains of the routed top with the lanes flat | the same on revision B | `scripts/scan_shift/run.sh` |
| Late changes: at most 2% of instances added or moved; no clock cell, SRAM or outline touched | – | lane 0 of 26,294; top 159 added and 14 moved of 10,452 (1.66%), no clock cell touched | sign-off `frozen`, `scripts/check_eco_limits.tcl` |

Figures that rest on the SRAMs' typical-only timing views are estimates.
Each figure names the run that made it, and each run record names its
commit. The landing checks (`.ci/run`) last passed on a clean checkout at
commit 4ce20dc, in 17 min 40 s with an empty HOME, on a quiet machine.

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

Release 1.0. Signed off, by the release run of `runs/make_signoff.rst`:
revision A and revision B of the lane and the top (SIGNOFF PASS psr_lane,
psr_top, psr_lane_revb, psr_top_revb), with every own check passing on
both revisions: flat timing in both modes at SS, TT and FF, scan shift
through all 19 chains, four-state, Vt share, IR sum, the floorplans and the
ECO limits. `signoff/pending` is empty. Before it: the specification, the
reference model and the self-checking bench (ten runs, all passing, 100% of
lines, 99.4% of branches, mutants 29 of 30 and 19 of 20 in control logic at
the top, 100% at the lane), the RTL freeze, the ECO round on routed
databases and the hand-off views of both revisions (`make handoff`).

Open, none of them a sign-off miss:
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
- The core logic reset is driven by one register at the west end of the
  band, 700 um from the far lane (`runs/psr_top_place.rst`). Per-lane copies
  would shorten it, but synthesis merges equal registers into one (a
  four-copy trial in Yosys kept one flop), so the RTL is unchanged and the
  flow's repair carries the path; the top's placed slack swung between +76
  and -46.8 ps over runs on it before a setup repair after detailed
  placement was added.
- `RANGE_ENTRIES` is at its largest accepted value, 48. The routed lane has
  26,282 cells against the 24,000 estimate and the top 10,444 (revision B
  10,603) against 14,000: 115,572 in all for revision A (+5.1% against
  110,000) and 115,731 for revision B (+5.2%).
- The Vt share check is not part of revision B's own checks in
  `make signoff`; run by hand on the release run's revision B databases it
  passes (`runs/make_signoff.rst`, *Release 1.0*).
