Release history
===============

This page keeps what the README said of each release when it was current,
so that the README can give only the present release. Each section names
the commit that its figures come from; the run records beside this page
hold the runs themselves.

Release 1.0
-----------

Release 1.0 was signed off at both levels of both revisions by its release
run (``runs/make_signoff.rst``, *Release 1.0*), at commit 34af889 (tag
v1.0). Its README, with its targets table, is the README of that commit.

Release 1.1
-----------

The README's text at commit 8ad47d6, where release 1.1 was current, with
its tables as written there.

Status: release 1.1 is signed off at revision A of both levels in its
working build (SIGNOFF PASS psr_lane and psr_top), and every own check of
both revisions passes. Revision B is built at both levels but not signed
off: the lane's run ends SIGNOFF OPEN on two tool rows (its round changes
nothing, and signoff's ``frozen`` can't judge an unchanged database), and the
top's run ends SIGNOFF OPEN with every check passing but ``levels``, which
reads the lane's open run (``tb/pending``). The release run, one ``make
signoff`` from an empty build on a clean clone, gave the same verdicts and
databases, with every own check passing, in 8 h 39 min. Release 1.0 stays
signed off at both levels of both revisions (tag v1.0,
``runs/make_signoff.rst``, *Release 1.0*).

Release 1.1 recovers area without touching function, ports or outline: the
scan chains are ordered along the built clock tree at both levels, the
lane's configuration read-back registers its one-hot entry select in the
first cycle of a range read, each lane and translate stage takes its own
copy of the core logic reset register, a Vt-swap ECO round on the lane's
routed database closes its last setup path, and one on the top's puts lane
1's clock buffer on SLVT. Its figures come from the working build's ``make
signoff`` at commit e8bd7e6, which gave revision A the same figures as at
commit 4594fb2 (``runs/make_signoff.rst``, *Release 1.1, the working build*).
The release run from an empty build, on a clone of afa2e02 resumed at
93b2696 and c56ce58, whose later commits change only records, made every
routed and final database with the working build's SHA-1 and gave the same
four verdicts (*Release 1.1, the release run*).


Targets and measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A is the block as first closed; revision B is the timing and pin
ECO on revision A's routed databases (pipes 2 and 3's results on the east
edge, 472 ps port budgets). The figures are release 1.1's, from the runs of
its working build (``runs/make_signoff.rst``, *Release 1.1, the working
build*) unless the row names another run. Release 1.0's are in the next
section and in ``runs/make_signoff.rst``, *Release 1.0*.

::

   | Target (statement of work) | Release 1.1, revision A | Release 1.1, revision B | Run |
   |---|---|---|---|
   | Core clock 943 ps at SS, 0.63 V, 100 C | setup: lane +16.5 ps, top +101.6 ps on the lane's routed views, flat across both levels +16.52 ps | lane: the database of revision A, +16.5 ps with revision B's budgets; top +20.2 ps; flat +16.52 ps | sign-off runs and ``scripts/check_flat_timing.sh`` |
   | Hold, uncertainty 8 ps | lane +26.0 / +18.0 / +8.4 ps and top +25.9 / +15.8 / +7.0 ps at SS / TT / FF; flat +6.74 ps at FF | lane as revision A; top +25.9 / +15.8 / +7.0 ps; flat +6.74 ps at FF | as above |
   | Port budgets | 377 ps on lookup and result ports | 472 ps (lane lookup 545 ps), held by revision B's constraints | ``signoff/psr_top_revb.toml``, ``doc/plan.rst`` *Revision B* |
   | Placed timing within 5% of the period (-47 ps) | met at both levels | no placement (ECO on the routed database) | ``runs/psr_lane_place.rst``, ``runs/psr_top_place.rst``, ``runs/psr_top_reset_copies.rst`` |
   | Throughput one resolution per lane per cycle, 4.24 G/s | 4.0 resolutions per cycle over the workload's steady window, so 4.24 per ns | the same at both levels, on their revision B netlists | the ``bench`` and ``gatesim`` checks of each sign-off run |
   | Request to result at most 12 cycles | 11 cycles, asserted on every result in every bench run | 11 cycles at both levels, no register added | as above |
   | About 110,000 placed cells, 24,000 per lane, 14,000 top | lane 22,042, top 9,407, 97,575 in all (``RANGE_ENTRIES`` at its largest, 48; nothing added to reach the estimate) | lane 22,042, top 9,566, 97,734 in all | sign-off ``size``, ``scripts/check_vt_share.tcl`` |
   | 52 SRAM macros | 12 per lane, 4 in the top | each in its revision A place at both levels | sign-off ``macros``, ``scripts/check_eco_limits.tcl`` |
   | Clock insertion at most 595 ps, skew at most 100 ps | flat across 18,914 core_clk flops: insertion and skew 591.9 and 54.6 ps at SS, 448.6 and 40.3 ps at TT, 368.1 and 34.3 ps at FF | flat: 591.8 and 54.4 ps at SS, 448.6 and 40.3 ps at TT, 368.1 and 34.3 ps at FF | ``scripts/check_flat_timing.sh`` |
   | SLVT at most 32% of cells | lane 7.8%, top 4.8%, resolver 7.5% | lane 7.8%, top 4.9%, resolver 7.5% | ``scripts/check_vt_share.tcl`` |
   | Top strip about 6:1, lanes about 2:1, 52% start | top 943.8 x 155.0 um core, 6.09:1; lane 221.1 x 99.4 um, 2.23:1 | outlines unchanged | ``scripts/check_floorplan.tcl``, ``scripts/check_eco_limits.tcl`` |
   | Die area at most 23,400 um² (lane), 151,100 um² (top) | lane 23,369 um², top 151,037 um² | unchanged | sign-off ``goals`` |
   | Channels between partitions at most 12 um | 10.04 um | 10.04 um | ``scripts/check_floorplan.tcl`` |
   | Edges: lookups north, results south, configuration west | all 569 top signal pins and 246 lane pins on their planned edges | pipes 2 and 3's results on the east edge; lane pins in their revision A places | ``scripts/check_floorplan.tcl`` |
   | Layers: lane M1 to M6, top M1 to M7, power M8 and M9 | routed within them, 0 overflow, 0 router violations, DRC and LVS pass | the same at both levels | sign-off ``routing``, ``drc``, ``lvs`` |
   | Static IR drop at most 3% (2.2% top, 0.8% lane) | lane 0.21%, top 1.40% VDD and 1.44% VSS at its bumps; lane and top together 1.61% VDD and 1.63% VSS | top 1.44%; together 1.61% VDD and 1.63% VSS | sign-off ``ir``, ``scripts/check_ir_sum.tcl`` |
   | Power (workload) | lane 78.7 mW, top with four lanes 336.3 mW | lane 78.7 mW, top with four lanes 336.5 mW | sign-off ``power`` |
   | Full scan, modes func and shift | every flop a scan flop, 4 chains per lane (1,096 and 1,097 flops), 19 at the top ports (683, 683 and 429 at the top); scan shift passes through all 19 chains of the routed top with the lanes flat | lane: 4 of 4 chains; top: 19 of 19 | ``scripts/scan_shift/run.sh``, ``scripts/check_floorplan.tcl`` |
   | Late changes: at most 2% of instances added or moved; no clock cell, SRAM or outline touched | – | top 159 added + 10 moved = 169 of 9,415 instances (1.80%), no clock cell touched; lane 0 of 22,054, its database byte for byte revision A's | ``scripts/check_eco_limits.tcl``, sign-off ``frozen`` and ``goals`` (top); ``scripts/check_revb_unchanged.sh`` (lane: sign-off ``frozen`` can't judge an unchanged database, a tool row in ``tb/pending``) |


Figures that rest on the SRAMs' typical-only timing views are estimates.
Each figure names the run that made it, and each run record names its
commit. The landing checks (``.ci/run``) last passed on a clean checkout at
commit abcefef, in 17 min 48 s with an empty HOME, on a quiet machine.


Release 1.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 from its release run (``runs/make_signoff.rst``, *Release 1.0*),
release 1.1 from its working build at commits 4594fb2 and e8bd7e6, whose
revision A runs gave the same figures (*Release 1.1, the working build*).
Hold buffers are counted in the final databases of e8bd7e6 by
``scripts/probes/hold_targets.tcl`` (a buffer named ``hold*``); on scan inputs
means that every pin it reaches is a scan input.

::

   | Figure | Release 1.0 | Release 1.1 |
   |---|---|---|
   | Placed cells, lane / top / resolver | 26,282 / 10,444 / 115,572 | 22,042 / 9,407 / 97,575 |
   | Hold buffers, lane (target at most 1,000) | 3,888 | 585 |
   | Hold buffers, top / on scan inputs (target a cut of at least three quarters) | 1,685 / 847 | 600 / 88 (-90%) |
   | Cell area, lane / top | 3,960.3 / 1,501.8 um² | 3,670.8 / 1,433.2 um² |
   | Power at the workload, lane / top with four lanes | 78.48 / 335.63 mW | 78.70 / 336.28 mW |
   | Setup at SS, lane / top / flat | +11.03 / +38.92 / +11.03 ps | +16.52 / +101.64 / +16.52 ps |
   | Hold at SS, lane / top | +33.5 / +28.4 ps | +26.0 / +25.9 ps |
   | Hold at FF, lane / top / flat | +10.45 / +3.47 / +3.29 ps | +8.41 / +6.99 / +6.74 ps |
   | Flat clock insertion and skew at SS | 557.4 and 54.8 ps | 591.9 and 54.6 ps |
   | Lane signal wire, clock skew, clock slew | 241,470 um, 30.1 ps, 24.9 ps | 278,244 um, 43.4 ps, 45.3 ps |
   | Lane detailed route, 8 threads | 1 h 41 min | 3 h 01 min |
   | Release run from an empty build | 3 h 32 min (``runs/make_signoff.rst``, *Release 1.0*) | 8 h 39 min in three parts (lane detailed route 2 h 58 min, top sign-off runs 1 h 33 min), PASS psr_lane and psr_top, OPEN on both revision B levels |


The lane shed 3,303 hold buffers and 7.3% of its cell area, and its setup
path closed at +16.5 ps, but its power did not fall: the read-back's one-hot
AND-OR spread each range entry's registers over about twice the area at
global placement, and the longer gated clock nets and scan hops cost more
than the buffers saved (``runs/psr_lane_route_time.rst``). That spread also
made the lane's detailed route take twice as long, and pushed the latest
flat clock arrival to the insertion limit, which the top's ECO round now
keeps 3 ps below it.


Status
~~~~~~

Release 1.0 is signed off, by the release run of ``runs/make_signoff.rst``:
revision A and revision B of the lane and the top (SIGNOFF PASS psr_lane,
psr_top, psr_lane_revb, psr_top_revb), with every own check passing on
both revisions. Tag v1.0 stays on it.

Release 1.1, in the working build's ``make signoff`` at commit e8bd7e6
(``runs/make_signoff.rst``, *Third run*):

- SIGNOFF PASS psr_lane (28 passed) and SIGNOFF PASS psr_top (29 passed),
  revision A of both levels.
- Every own check of both revisions passes: scan shift through 4 and 19
  chains, four-state, Vt share, flat timing, IR sum, floorplan of both
  levels, ECO limits, the lane's byte-for-byte comparison and both proofs.
- psr_lane_revb: SIGNOFF OPEN, 27 passed, ``frozen`` and ``goals`` open on tool
  rows.
- psr_top_revb: SIGNOFF OPEN, 29 passed, ``levels`` open since it reads the
  lane's open run; ``frozen`` and ``goals`` pass (1.80% of instances added or
  moved).
- The release run, one ``make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record``
  from an empty build on a clone, gave the same four verdicts, with ``lock``
  passing in each, every own check passing, and a ``runs/signoff.csv`` equal
  to the committed one (``runs/make_signoff.rst``, *Release 1.1, the release
  run*). The read-back proof, added after it at commit 369ec60, passed in
  ``make check-proofs`` on the working build.

Done in release 1.1:

- Scan chains ordered along the built clock tree at both levels
  (``flow/lib/clock_scan_order.tcl``): the lane's hold buffers fell from
  3,888 to 585, the top's on scan inputs from 847 to 88. At the top each
  chain ends on its flop nearest ``scan_out``, with a buffer of its own, and
  each ``scan_out`` branch leaves its old end flop on its own buffer before
  the walk, so no functional load moves with it (``runs/psr_top_scan_order.rst``,
  *A defect of the step*). The placement-stage stitch stays, so CI's chain
  check is unchanged, and the floorplan check follows every chain on the
  final databases with its lengths and clock domain.
- The lane's read-back registers its one-hot entry select
  (``runs/psr_lane_readback.rst``), and a Vt-swap ECO round closes the lane's
  range compare on its routed database (+16.5 ps at SS).
- A copy of the core logic reset register for each lane and translate stage
  (``runs/psr_top_reset_copies.rst``).
- The top's ECO round puts lane 1's clock buffer on SLVT, which keeps the
  latest flat clock arrival under 595 ps.
- The ECO round takes up to five routing attempts: on the top's revision B
  a corner-spacing marker against a held net moved to the next pair of nets
  twice, and the fifth attempt was clean (``runs/psr_top_revb.rst``,
  *Release 1.1*). The views' SPEF is written with an empty ``*DATE``, so the
  top's synthesis no longer runs again when the lane's views are written
  again with the same content.
- The ``entry_live`` mutant is proved unreachable under lane resets of two
  edges or more (``tests/entry_live.sby``), the range read-back is proved
  against the words written (``tests/range_readback.sby``), and ``make
  check-proofs`` runs the three proofs among the own checks.
- Revision B's constraints read revision A's and change only its budgets,
  the Vt share check runs on revision B in ``make signoff``, and
  ``doc/plan.rst`` gives the recovered size (97,575 cells against the first
  estimate of 110,000).

Open (each in ``tb/pending`` where it is an item of a check):

- Release 1.1's release run took 8 h 39 min, against release 1.0's
  3 h 32 min, mostly in the lane's detailed route and the top's sign-off
  runs, so it ran in three parts, each resumed by its content stamps
  (``runs/make_signoff.rst``, *Release 1.1, the release run*). The top's
  sign-off runs took 23 min longer than in the working build on the same
  databases, for no cause that we found.
- The lane's revision B sign-off ends SIGNOFF OPEN: its round changes
  nothing, so its database equals revision A's and signoff's ``frozen``
  check stops on it ("frozen.start is the final layout itself"), and
  ``goals`` has no count of added cells. Both are tool rows; the byte-for-byte
  comparison and the ECO limits check stand in. The top's revision B run
  reads the lane's run, and ``levels`` leaves it open while the lane's is, so
  neither revision B level is signed off.
- Lane power at the workload did not fall (78.70 against 78.48 mW), and the
  lane's detailed route doubled, both from the range entries' spread; a
  read-back chain on the registered select keeps them together but costs
  2,925 cells (``runs/psr_lane_route_time.rst``). Neither was taken further.
- Mutants 28 of the lane's and 25 and 28 of the top's function sign-off
  survive in the range read-back's AND-OR; the locked bench never reads
  those bits at the other value (``tb/pending``, ``runs/rtl_freeze.rst``). The
  read-back is proved against the words written (``tests/range_readback.sby``),
  and that proof fails on each of the three, but the function sign-off
  judges mutants by the bench alone.
- ``!pending`` stuck at 1 in the lane's accept survives too and is proved
  unreachable from the top's ports (``tests/one_command.sby``). The
  ``entry_live`` proof leaves out the first cycles after power-up, before the
  reset from ``core_rst_n`` reaches the lanes.
- The lane's clock tree hook calls the scan order without the top's
  separation of ``scan_out`` branches; its placement puts no functional load
  on them, and its sign-off passed ``structure`` and ``equiv``, but a lane
  placed again needs the step.
- The sign-off's port budget check holds revision B's functional ports to
  at least revision A's 377 ps, since the locked limits bind first; the
  472 ps stand in revision B's constraints, which every timing check reads.
