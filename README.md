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

**Status: release 1.0 is signed off at both levels of both revisions
(tag v1.0); release 1.1 is being built and is not signed off yet.** Release
1.0 was signed off by one `make signoff NUM_CORES=8
SIGNOFF_OPTIONS=--record` on a clean checkout of commit ed56912, with an
empty `build/` (`runs/make_signoff.rst`, *Release 1.0*): SIGNOFF PASS
psr_lane, psr_top, psr_lane_revb and psr_top_revb, and every own check
passed on both revisions. Tag v1.0 marks the commit that held that README.

Release 1.1 recovers area and power without touching function, ports or
outline: the scan chains are ordered along the built clock tree at both
levels, the lane's configuration read-back registers its one-hot entry
select in the first cycle of a range read, each lane and translate stage
takes its own copy of the core logic reset register, and a Vt-swap ECO
round on the lane's routed database closes its last setup path. The
figures below are those of release 1.0 unless a row names release 1.1; the
section *Release 1.0 against 1.1* gives what the working build of release
1.1 has reached so far.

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
| SLVT at most 32% of cells | lane 8.3%, top 4.5%, resolver 8.0% | lane 8.3%, top 4.5%, resolver 8.0% | `scripts/check_vt_share.tcl` (release 1.0: revision B by hand; it is in `make signoff` from release 1.1) |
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

## Release 1.0 against 1.1

Release 1.1's figures so far come from its working build, whose lane stages
are those of commit 32b7eaa, with the lane's ECO round of commit b7cdd3c
tried on its routed database, and from the runs named in the last column.
The release run of 1.1 has not been made. The lane's sign-off ran on the
routed lane before its ECO round.

| Figure | Release 1.0 | Release 1.1 so far | Run |
|---|---|---|---|
| Lane placed cells | 26,282 | 22,042 | lane sign-off `size` |
| Lane hold buffers, routed | 3,888 | 585 (target at most 1,000) | count of the repair's hold buffers in `6_final.odb` |
| Lane cell area | 3,960.3 um² | 3,670.8 um² | lane sign-off |
| Lane signal wire | 241,470 um | 278,244 um | lane sign-off |
| Lane setup at SS | +11.0 ps | -8.2 ps routed, +16.5 ps after the ECO round (2 Vt swaps, no wire changed) | lane sign-off; `runs/psr_lane_readback.rst` |
| Lane hold at SS / FF | +33.5 / +10.4 ps | +26.0 / +8.4 ps | lane sign-off |
| Lane configuration read-back at SS, routed | +11.0 ps | +43.4 ps | `runs/psr_lane_readback.rst` |
| Lane power at the workload (TT) | 78.48 mW | 78.70 mW | lane sign-off `power` |
| Lane clock skew, clock slew | 30.1 ps, 24.9 ps | 43.4 ps, 45.3 ps | lane sign-off `clocks` |
| Lane detailed route (8 threads) | 1 h 41 min | 3 h 01 min | `make psr_lane-views` |
| Top hold buffers after the tree, on release 1.0's placement | 1,502 (800 on scan paths) | 770 (75 on scan paths) | `runs/psr_top_scan_order.rst` |
| Top after the tree, new top RTL on the lane's views before its ECO round: cells, hold buffers | 9,830, 1,502 | 8,864, 485 | top stage report `4_cts_stage.rpt` of the working build |
| Top after the tree: setup at SS, hold at SS / FF | +32.8 ps, +34.3 / +11.9 ps | +56.5 ps, +36.8 / +14.0 ps | as above |
| Top routed, after its hold round at the lane pins: setup at SS, hold at SS / FF (top alone) | +38.9 ps, +28.4 / +3.5 ps (sign-off) | +97.8 ps, +26.0 / +6.8 ps (on the lane's views before its round) | release 1.0 sign-off; the round's own report in the working build |
| Worst core logic reset path at placement, SS | +109.8 ps | +182.2 ps | `runs/psr_top_reset_copies.rst` |

The routed release 1.1 lane, after its ECO round, is
`runs/psr_lane_11_routed.png`.

The lane lost its hold buffers but gained 15% of signal wire, so its power
at the workload did not fall. Chain neighbors now sit on one leaf but are
spread further apart (QN to SI hops of 22,195 um in all against 12,819 um in
the restitched trial), and the detailed route took twice as long.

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
- `runs/`: the table of runs and a record of each.

## RTL freeze

The RTL is frozen at commit 585bf65. The function sign-off of both levels
passes on it, with 100% of lines and 99.4% (top) and 98.3% (lane) of
branches covered (`runs/rtl_freeze.rst`), and coverage runs in CI. Any later
RTL change gives its reason from a report, a review or a failing test, in its
commit and under `runs/`.

## Status

Release 1.0 is signed off, by the release run of `runs/make_signoff.rst`:
revision A and revision B of the lane and the top (SIGNOFF PASS psr_lane,
psr_top, psr_lane_revb, psr_top_revb), with every own check passing on
both revisions. Tag v1.0 stays on it.

Release 1.1 is in progress at the head of main. Done and committed:
- Scan chains ordered along the built clock tree at both levels
  (`flow/lib/clock_scan_order.tcl`); at the top each chain ends on its flop
  nearest `scan_out`, with a buffer of its own. The placement-stage stitch
  stays, so CI's chain check is unchanged, and the floorplan check in
  `make signoff` follows every chain on the final databases, now with its
  lengths (chains of one clock within one flop) and a planted chain that
  crosses domains.
- The lane's read-back registers its one-hot entry select
  (`runs/psr_lane_readback.rst`), and a Vt-swap ECO round closes the lane's
  range compare on its routed database.
- A copy of the core logic reset register for each lane and translate stage
  (`runs/psr_top_reset_copies.rst`).
- The `entry_live` mutant is proved unreachable under lane resets of two
  edges or more (`tests/entry_live.sby`), and `make check-proofs` runs both
  proofs among the own checks (`runs/rtl_freeze.rst`, *Release 1.1*).
- Revision B's constraints read revision A's and change only its budgets,
  and the Vt share check runs on revision B in `make signoff`.

Open:
- The release 1.1 top has not been built on the final lane views, revision
  B has not been run on the new databases, and no sign-off of release 1.1
  has passed. The lane's sign-off before its ECO round failed only `slack`
  (-8.2 ps at SS, one endpoint), with the other 27 checks passing; the
  round closes that path in a trial on the same database (+16.5 ps).
- The lane's detailed route now takes 3 h 01 min with 8 threads, against
  1 h 41 min for release 1.0, so the release run of 1.1 will need about
  7 h on this machine.
- Lane power at the workload did not fall (78.70 against 78.48 mW), since
  the scan order along the tree spreads chain neighbors further apart.
- Mutants 28 of the lane's and 25 and 28 of the top's function sign-off
  survive in the range read-back's AND-OR; the locked bench never reads
  those bits at the other value (`tb/pending`, `runs/rtl_freeze.rst`).
- `!pending` stuck at 1 in the lane's accept survives too and is proved
  unreachable from the top's ports (`tests/one_command.sby`). The
  `entry_live` proof leaves out the first cycles after power-up, before the
  reset from `core_rst_n` reaches the lanes.
- The sign-off's port budget check holds revision B's functional ports to
  at least revision A's 377 ps, since the locked limits bind first; the
  472 ps stand in revision B's constraints, which every timing check reads.
- `RANGE_ENTRIES` is at its largest accepted value, 48. Release 1.0 had
  115,572 cells in all against about 110,000; release 1.1's lane has 22,042
  against 24,000, and its top's count is not known yet.
