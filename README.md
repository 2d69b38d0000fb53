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

![Routed top, revision A, working build at commit 4a18bd6](runs/psr_top_routed.png)

The routed top of the working build at commit 4a18bd6 (the release run at
commit 6d30c9f wrote the same DEF), with the four lanes in a row over the
band that holds the neighbor SRAMs, the translate stages and the
configuration unit. The routed lane of the same build is
`runs/psr_lane_routed.png`; other pictures are listed in `runs/README.rst`.

## Status

- **Release 1.2 is signed off at both levels of both revisions in its
  release run at commit 6d30c9f**: one command,
  `make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record`, from an empty `build/`
  with an empty HOME, ended with exit status 0 after 3 h 30 min 15 s:
  SIGNOFF PASS psr_lane, psr_lane_revb, psr_top and psr_top_revb, and every
  own check of both revisions passes (scan shift, four-state, Vt share, flat
  timing, IR sum, floorplan, ECO limits, proofs) (`runs/make_signoff.rst`,
  *Release 1.2, the release run after the translate stage's mend*). It holds
  the translate stage's mend, by which a waiting neighbor-table access is
  forced in its 17th cycle, and release 1.2's range table. Its final DEFs and
  netlists equal those of the working build at commit 4a18bd6
  (`runs/translate_force.rst`), and so do its figures.
- Release 1.2's own targets: lane power 78.78 mW against 78.55 mW is missed
  (`runs/psr_lane_12.rst`, *Power against the wire*). The lane's detailed
  route took 44 min 25 s at 8 threads (5 h 32 min CPU) in the release run on
  this machine, against 1 h 37 min 55 s (12 h 15 min CPU) in release 1.2's
  first release run on the machine before; the two machines' times are not
  comparable.
- Release 1.1 is signed off in its release run (`runs/releases.rst`, *Release
  1.1*); release 1.0 at both levels of both revisions (tag v1.0, commit
  34af889).

## Targets and measured results

The specification's targets with the figures of release 1.2's release run
at commit 6d30c9f (`runs/make_signoff.rst`), from its four sign-off runs and
the own checks that it runs, unless the row names another run; the working
build at commit 4a18bd6 gave the same figures.

| Target (statement of work) | Revision A | Revision B | Run |
|---|---|---|---|
| Core clock 943 ps at SS, 0.63 V, 100 C | setup: lane +44.0 ps, top +157.6 ps on the lane's routed views, flat across both levels +72.18 ps | lane: revision A's layout, +44.0 ps with revision B's budgets; top +45.1 ps; flat +52.36 ps | sign-off runs and `scripts/check_flat_timing.sh` |
| Hold, uncertainty 8 ps | lane +32.4 / +22.9 / +8.3 ps and top +32.3 / +16.2 / +6.7 ps at SS / TT / FF; flat +6.45 ps at FF | lane as revision A; top +32.3 / +15.8 / +6.7 ps; flat +6.45 ps at FF | as above |
| Port budgets | 377 ps on lookup and result ports | 472 ps (lane lookup 545 ps), held by revision B's constraints | `signoff/psr_top_revb.toml`, `doc/plan.rst` *Revision B* |
| Placed timing within 5% of the period (-47 ps) | met at both levels | no placement (ECO on the routed database) | `runs/psr_lane_place.rst`, `runs/psr_top_place.rst`, `runs/psr_top_reset_copies.rst` |
| Throughput one resolution per lane per cycle, 4.24 G/s | 4.0 resolutions per cycle over the workload's steady window, 4.24 per ns | the same at both levels, on their revision B netlists | the `bench` and `gatesim` checks of each sign-off run |
| Request to result at most 12 cycles | 11 cycles, asserted on every result in every bench run | 11 cycles at both levels, no register added | as above |
| About 110,000 placed cells, 24,000 per lane, 14,000 top | lane 22,091, top 9,504, 97,868 in all, 11.0% under the estimate (`RANGE_ENTRIES` at its largest, 48; nothing added to reach the estimate) | lane 22,091, top 9,664, 98,028 in all | sign-off `size`, `scripts/check_vt_share.tcl` |
| 52 SRAM macros | 12 per lane, 4 in the top | each in its revision A place at both levels | sign-off `macros`, `scripts/check_eco_limits.tcl` |
| Clock insertion at most 595 ps, skew at most 100 ps | flat across 18,910 core_clk flops: insertion and skew 545.8 and 84.2 ps at SS, 418.7 and 62.2 ps at TT, 348.4 and 50.3 ps at FF, with no Vt edit on a clock cell | flat: 545.8 and 84.2 ps at SS, 348.5 and 50.3 ps at FF | `scripts/check_flat_timing.sh` |
| SLVT at most 32% of cells | lane 17.6%, top 5.4%, resolver 16.4% | lane 17.6%, top 5.4%, resolver 16.4% | `scripts/check_vt_share.tcl` |
| Top strip about 6:1, lanes about 2:1, 52% start | top 943.8 x 155.0 um core, 6.09:1; lane 221.1 x 99.4 um, 2.23:1 | outlines unchanged | `scripts/check_floorplan.tcl`, `scripts/check_eco_limits.tcl` |
| Die area at most 23,400 um² (lane), 151,100 um² (top) | lane 23,369 um², top 151,037 um² | unchanged | sign-off `goals` |
| Channels between partitions at most 12 um | 10.04 um | 10.04 um | `scripts/check_floorplan.tcl` |
| Edges: lookups north, results south, configuration west | all 569 top signal pins and 246 lane pins on their planned edges | pipes 2 and 3's results on the east edge; lane pins in their revision A places | `scripts/check_floorplan.tcl` |
| Layers: lane M1 to M6, top M1 to M7, power M8 and M9 | routed within them, 0 router violations, DRC and LVS pass | the same at both levels | sign-off `routing`, `drc`, `lvs` |
| Static IR drop at most 3% (2.2% top, 0.8% lane) | lane 0.23%, top 1.44% at its bumps; lane and top together 1.64% VDD and 1.63% VSS | the same | sign-off `ir`, `scripts/check_ir_sum.tcl` |
| Power (workload) | lane 78.78 mW, top with four lanes 336.70 mW | lane 78.78 mW, top with four lanes 336.89 mW | sign-off `power` |
| Full scan, modes func and shift | every flop a scan flop, 4 lane chains, 19 at the top ports (681, 681 and 429 flops at the top); scan shift passes through all 19 chains of the routed top with the lanes flat | lane: 4 of 4 chains; top: 19 of 19 | `scripts/scan_shift/run.sh`, `scripts/check_floorplan.tcl` |
| Late changes: at most 2% of instances added or moved; no clock cell, SRAM or outline touched | – | top 160 added + 17 moved = 177 of 9,512 instances (1.86%), no clock cell touched; lane 0 of 22,103 | `scripts/check_eco_limits.tcl`, sign-off `frozen` and `goals` |

Figures that rest on the SRAMs' typical-only timing views are estimates.
Each figure names the run that made it, and each run record names its
commit. The landing checks (`.ci/run`) last passed on a clean checkout at
commit fbcbd9a, in 11 min 53 s with an empty HOME.

## Releases

Release 1.0 from its release run (`runs/make_signoff.rst`, *Release 1.0*),
release 1.1 from its working build at commit e8bd7e6 (*Release 1.1, the
working build*), release 1.2 from its release run at commit 6d30c9f, whose
figures equal those of the working build at commit 4a18bd6
(`runs/translate_force.rst`), except the rows that name another run.
Hold buffers are counted by `scripts/probes/hold_targets.tcl` (a buffer named
`hold*`) on the final databases; on scan inputs means that every pin it
reaches is a scan input. A dash: not measured.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 target | Release 1.2, commit 6d30c9f |
|---|---|---|---|---|
| Placed cells, lane / top / resolver | 26,282 / 10,444 / 115,572 | 22,042 / 9,407 / 97,575 | lane at most 22,500 | 22,091 / 9,504 / 97,868 |
| Hold buffers, lane / top on scan inputs | 3,888 / 847 | 585 / 88 | at most 650 / 100 | 582 / 89 (of 855 at the top) |
| Cell area, lane / top | 3,960.3 / 1,501.8 um² | 3,670.8 / 1,433.2 um² | – | 3,664.6 / 1,429.1 um² |
| Power at the workload, lane / top with four lanes | 78.48 / 335.63 mW | 78.70 / 336.28 mW | lane at most 78.55 mW | 78.78 / 336.70 mW, lane target missed (`runs/psr_lane_12.rst`, *Power against the wire*) |
| Setup at SS, lane / top / flat | +11.03 / +38.92 / +11.03 ps | +16.52 / +101.64 / +16.52 ps | – | +44.0 / +157.6 / +72.18 ps |
| Hold at SS / FF, lane | +33.5 / +10.45 ps | +26.0 / +8.41 ps | – | +32.4 / +8.3 ps |
| Hold at FF, top / flat | +3.47 / +3.29 ps | +6.99 / +6.74 ps | – | +6.7 / +6.45 ps |
| Flat clock insertion and skew at SS | 557.4 and 54.8 ps | 591.9 and 54.6 ps (with an SLVT edit on lane 1's clock buffer) | at most 570 ps, no such edit; skew at most 100 ps | 545.8 and 84.2 ps, no Vt edit |
| Range entry half-perimeter after global placement | 77.9 um | 113.6 um | at most 85 um | 84.2 um (`runs/psr_lane_12.rst`) |
| Range compare / read-back slack at global route, SS | – | +10.9 / +45.9 ps | at least +10.9 / more than +35 ps | +37.7 / +57.1 ps (`runs/psr_lane_12.rst`) |
| Lane signal wire, routed | 241,470 um | 278,244 um | at most 250,000 um | 240,590 um |
| Lane detailed route, 8 threads | 1 h 41 min | 3 h 01 min | at most 1 h 30 min on a quiet machine | 44 min 25 s, 5 h 32 min CPU, in the release run at commit 6d30c9f on this machine; 1 h 37 min 55 s, 12 h 15 min CPU, in the first release run on the machine before, whose times are not comparable (`runs/make_signoff.rst`) |
| Release run from an empty build | 3 h 32 min | 8 h 39 min in three parts | at most 6 h in one session | 3 h 30 min 15 s in one part, every check passing (`runs/make_signoff.rst`, *Release 1.2, the release run after the translate stage's mend*); the first, on the machine before, 5 h 48 min with psr_top failing one hold path |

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
read-back's grouping and the translate stage's forced neighbor-table access
(in its 17th cycle, `runs/translate_force.rst`); each change gives its reason
in a run record, and the function sign-off with mutants ran on it before any
rebuild (`runs/rtl_freeze.rst`, `runs/psr_lane_variants.rst`). Coverage runs
in CI.

## Open

Each item of a check is also a row of `tb/pending`; it has none now.
- `!pending` stuck at 1 in the lane's accept, and `entry_live` without its
  reset, survive the locked bench; each is proved unreachable
  (`tests/one_command.sby`, `tests/entry_live.sby`). The `entry_live` proof
  leaves out the first cycles after power-up, before the reset from
  `core_rst_n` reaches the lanes.
- The sign-off's port budget check holds revision B's functional ports to
  at least revision A's 377 ps, since the locked limits bind first; the
  472 ps stand in revision B's constraints, which every timing check reads.
- Release 1.2: lane power 78.78 mW against its 78.55 mW target.
- Release 1.1's top sign-off runs took 23 min longer in its release run
  than in its working build on the same databases, for no cause that we
  found.
