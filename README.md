# Navarrete-PSR

Navarrete-PSR is the SR-MPLS Flexible Algorithm prefix-SID resolver of a
provider router ASIC, built in ASAP7 for a 943 ps clock (1.06 GHz) at the slow
corner. It resolves the top label of each packet for four packet pipes, one
lookup per pipe per cycle, through a range select, a SEC-DED protected SID
table, a weighted ECMP member table and a neighbor SRGB translate, with the
result 11 cycles after the request. It is built as a lane partition
(`psr_lane`, 12 SRAMs, placed four times) and a top (`psr_top`, four neighbor
SRAMs, the translate stages and the configuration unit): 52 SRAM macros in
all. Revision A is the block as first closed; revision B is the timing and
pin ECO on revision A's routed databases (pipes 2 and 3's results on the east
edge, 472 ps port budgets).

![Routed top, release 1.1, revision A](runs/psr_top_11_routed.png)

The routed top of release 1.1, with the four lanes in a row over the band
that holds the neighbor SRAMs, the translate stages and the configuration
unit. Other pictures are listed in `runs/README.rst`; the routed release 1.2
lane of the working build is `runs/psr_lane_12_routed.png`.

## Status

- **Release 1.1 is the signed-off release**: SIGNOFF PASS psr_lane and
  psr_top (revision A) in its working build at commit e8bd7e6 and in its
  release run from an empty build (8 h 39 min in three parts); every own
  check of both revisions passes. Revision B is built at both levels, but
  psr_lane_revb ends SIGNOFF OPEN on two tool rows of `tb/pending` and
  psr_top_revb on `levels`, which follows from them (`runs/releases.rst`,
  *Release 1.1*; `runs/make_signoff.rst`). Release 1.0 is signed off at both
  levels of both revisions (tag v1.0, commit 34af889).
- **Release 1.2 is not signed off.** Its release run from an empty build
  (`make signoff`, one part, 5 h 48 min, `runs/make_signoff.rst`, *Release
  1.2, the release run*) gave SIGNOFF PASS for psr_lane, psr_lane_revb and
  psr_top_revb, and SIGNOFF FAIL for psr_top on one hold path at FF (-1.55
  ps); the flat timing check failed hold at FF in both revisions (-2.60 and
  -0.12 ps) with flat insertion 548.0 ps and skew 80.3 ps at SS. The top's
  ECO hold repair now works to a 3 ps margin (commit b718222); rebuilt from
  its ECO stage with it, psr_top passed every sign-off check but `record`
  (`runs/psr_top_12.rst`). Lane power 78.78 mW misses the 78.55 mW target
  (`runs/psr_lane_12.rst`, *Power against the wire*); the lane's detailed
  route took 1 h 37 min 55 s alone at 8 threads (target 1 h 30 min).

## Targets and measured results

The specification's targets with release 1.1's signed-off figures, from its
working build (`runs/make_signoff.rst`, *Release 1.1, the working build*)
unless the row names another run.

| Target (statement of work) | Release 1.1, revision A | Release 1.1, revision B | Run |
|---|---|---|---|
| Core clock 943 ps at SS, 0.63 V, 100 C | setup: lane +16.5 ps, top +101.6 ps on the lane's routed views, flat across both levels +16.52 ps | lane: the database of revision A, +16.5 ps with revision B's budgets; top +20.2 ps; flat +16.52 ps | sign-off runs and `scripts/check_flat_timing.sh` |
| Hold, uncertainty 8 ps | lane +26.0 / +18.0 / +8.4 ps and top +25.9 / +15.8 / +7.0 ps at SS / TT / FF; flat +6.74 ps at FF | lane as revision A; top +25.9 / +15.8 / +7.0 ps; flat +6.74 ps at FF | as above |
| Port budgets | 377 ps on lookup and result ports | 472 ps (lane lookup 545 ps), held by revision B's constraints | `signoff/psr_top_revb.toml`, `doc/plan.rst` *Revision B* |
| Placed timing within 5% of the period (-47 ps) | met at both levels | no placement (ECO on the routed database) | `runs/psr_lane_place.rst`, `runs/psr_top_place.rst`, `runs/psr_top_reset_copies.rst` |
| Throughput one resolution per lane per cycle, 4.24 G/s | 4.0 resolutions per cycle over the workload's steady window, so 4.24 per ns | the same at both levels, on their revision B netlists | the `bench` and `gatesim` checks of each sign-off run |
| Request to result at most 12 cycles | 11 cycles, asserted on every result in every bench run | 11 cycles at both levels, no register added | as above |
| About 110,000 placed cells, 24,000 per lane, 14,000 top | lane 22,042, top 9,407, 97,575 in all (`RANGE_ENTRIES` at its largest, 48; nothing added to reach the estimate) | lane 22,042, top 9,566, 97,734 in all | sign-off `size`, `scripts/check_vt_share.tcl` |
| 52 SRAM macros | 12 per lane, 4 in the top | each in its revision A place at both levels | sign-off `macros`, `scripts/check_eco_limits.tcl` |
| Clock insertion at most 595 ps, skew at most 100 ps | flat across 18,914 core_clk flops: insertion and skew 591.9 and 54.6 ps at SS, 448.6 and 40.3 ps at TT, 368.1 and 34.3 ps at FF | flat: 591.8 and 54.4 ps at SS, 448.6 and 40.3 ps at TT, 368.1 and 34.3 ps at FF | `scripts/check_flat_timing.sh` |
| SLVT at most 32% of cells | lane 7.8%, top 4.8%, resolver 7.5% | lane 7.8%, top 4.9%, resolver 7.5% | `scripts/check_vt_share.tcl` |
| Top strip about 6:1, lanes about 2:1, 52% start | top 943.8 x 155.0 um core, 6.09:1; lane 221.1 x 99.4 um, 2.23:1 | outlines unchanged | `scripts/check_floorplan.tcl`, `scripts/check_eco_limits.tcl` |
| Die area at most 23,400 um² (lane), 151,100 um² (top) | lane 23,369 um², top 151,037 um² | unchanged | sign-off `goals` |
| Channels between partitions at most 12 um | 10.04 um | 10.04 um | `scripts/check_floorplan.tcl` |
| Edges: lookups north, results south, configuration west | all 569 top signal pins and 246 lane pins on their planned edges | pipes 2 and 3's results on the east edge; lane pins in their revision A places | `scripts/check_floorplan.tcl` |
| Layers: lane M1 to M6, top M1 to M7, power M8 and M9 | routed within them, 0 overflow, 0 router violations, DRC and LVS pass | the same at both levels | sign-off `routing`, `drc`, `lvs` |
| Static IR drop at most 3% (2.2% top, 0.8% lane) | lane 0.21%, top 1.40% VDD and 1.44% VSS at its bumps; lane and top together 1.61% VDD and 1.63% VSS | top 1.44%; together 1.61% VDD and 1.63% VSS | sign-off `ir`, `scripts/check_ir_sum.tcl` |
| Power (workload) | lane 78.7 mW, top with four lanes 336.3 mW | lane 78.7 mW, top with four lanes 336.5 mW | sign-off `power` |
| Full scan, modes func and shift | every flop a scan flop, 4 chains per lane (1,096 and 1,097 flops), 19 at the top ports (683, 683 and 429 at the top); scan shift passes through all 19 chains of the routed top with the lanes flat | lane: 4 of 4 chains; top: 19 of 19 | `scripts/scan_shift/run.sh`, `scripts/check_floorplan.tcl` |
| Late changes: at most 2% of instances added or moved; no clock cell, SRAM or outline touched | – | top 159 added + 10 moved = 169 of 9,415 instances (1.80%), no clock cell touched; lane 0 of 22,054, its database byte for byte revision A's | `scripts/check_eco_limits.tcl`, sign-off `frozen` and `goals` (top); `scripts/check_revb_unchanged.sh` (lane: sign-off `frozen` can't judge an unchanged database, a tool row in `tb/pending`) |

Figures that rest on the SRAMs' typical-only timing views are estimates.
Each figure names the run that made it, and each run record names its
commit. The landing checks (`.ci/run`) last passed on a clean checkout at
commit a776d6b, in 21 min 13 s with an empty HOME, beside the lane's sign-off run and a flat timing check.

## Releases

Release 1.0 from its release run (`runs/make_signoff.rst`, *Release 1.0*),
release 1.1 from its working build at commit e8bd7e6 (*Release 1.1, the
working build*), release 1.2 from the runs named in the last column, which
are not sign-off runs. Hold buffers are counted by
`scripts/probes/hold_targets.tcl` (a buffer named `hold*`); on scan inputs
means that every pin it reaches is a scan input. A dash: not yet run.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 target | Release 1.2 so far |
|---|---|---|---|---|
| Placed cells, lane / top / resolver | 26,282 / 10,444 / 115,572 | 22,042 / 9,407 / 97,575 | lane at most 22,500 | lane 22,083 routed, first build (`runs/psr_lane_12.rst`) |
| Hold buffers, lane / top on scan inputs | 3,888 / 847 | 585 / 88 | at most 650 / 100 | lane 582 rebuilt from its clock tree stage; top 100 of 824 in the trial with the new tree (`runs/psr_top_12.rst`) |
| Cell area, lane / top | 3,960.3 / 1,501.8 um² | 3,670.8 / 1,433.2 um² | – | lane 3,663.7 um² |
| Power at the workload, lane / top with four lanes | 78.48 / 335.63 mW | 78.70 / 336.28 mW | lane at most 78.55 mW | lane 78.78 mW, not met (the rebuilt lane's sign-off run, all checks but `record` passed; `runs/psr_lane_12.rst`) |
| Setup at SS, lane / top / flat | +11.03 / +38.92 / +11.03 ps | +16.52 / +101.64 / +16.52 ps | – | lane +44.0 ps routed |
| Hold at SS / FF, lane | +33.5 / +10.45 ps | +26.0 / +8.41 ps | – | +32.4 / +8.3 ps after the rebuilt lane's ECO round (setup +45.0 ps) |
| Hold at FF, top / flat | +3.47 / +3.29 ps | +6.99 / +6.74 ps | – | +2.3 / +2.31 ps in the trial top |
| Flat clock insertion and skew at SS | 557.4 and 54.8 ps | 591.9 and 54.6 ps (with an SLVT edit on lane 1's clock buffer) | at most 570 ps, no such edit; skew at most 100 ps | 548.4 and 88.4 ps, no Vt edit, in the trial top with the SLVT shared trunk (`scripts/check_flat_timing.sh`, `runs/psr_top_12.rst`) |
| Range entry half-perimeter after global placement | 77.9 um | 113.6 um | at most 85 um | 84.2 um |
| Range compare / read-back slack at global route, SS | – | +10.9 / +45.9 ps | at least +10.9 / more than +35 ps | +37.7 / +57.1 ps |
| Lane signal wire, routed | 241,470 um | 278,244 um | at most 250,000 um | 240,516 um |
| Lane detailed route, 8 threads | 1 h 41 min | 3 h 01 min | at most 1 h 30 min on a quiet machine | 1 h 29 min, 11 h 08 min CPU, beside a 6-thread top route (first build: 1 h 41 min with light load) |
| Release run from an empty build | 3 h 32 min | 8 h 39 min in three parts | at most 6 h in one session | – |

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
| `make checks` | the project's own checks (scan shift, four-state, Vt share, flat timing, IR sum, floorplan and chains, formal proofs) |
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
- `runs/`: the table of runs and a record of each; `runs/releases.rst` keeps
  what this page said of each earlier release.

## RTL freeze

The RTL was frozen at commit 585bf65 for release 1.0. Release 1.1 changed the
lane's range read-back and the top's reset copies, and release 1.2 the range
read-back's grouping; each change gives its reason in a run record, and the
function sign-off with mutants ran on it before any rebuild
(`runs/rtl_freeze.rst`, `runs/psr_lane_variants.rst`). Coverage runs in CI.

## Open

Each item of a check is also a row of `tb/pending`.
- psr_lane_revb: signoff's `frozen` stops on a revision B database that
  equals revision A's ("frozen.start is the final layout itself"), and
  `goals` then has no count of added cells: two tool rows, for which
  `scripts/check_revb_unchanged.sh` and `scripts/check_eco_limits.tcl` stand
  in. psr_top_revb's `levels` reads the lane's open run and stays open with
  it. Release 1.2's lane round is still to run.
- `!pending` stuck at 1 in the lane's accept, and `entry_live` without its
  reset, survive the locked bench; each is proved unreachable
  (`tests/one_command.sby`, `tests/entry_live.sby`). The `entry_live` proof
  leaves out the first cycles after power-up, before the reset from
  `core_rst_n` reaches the lanes.
- The sign-off's port budget check holds revision B's functional ports to
  at least revision A's 377 ps, since the locked limits bind first; the
  472 ps stand in revision B's constraints, which every timing check reads.
- Release 1.1's top sign-off runs took 23 min longer in its release run
  than in its working build on the same databases, for no cause that we
  found.
