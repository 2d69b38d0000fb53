Whole sign-off from an empty build
==================================

We cloned the repository into a fresh checkout at commit 605b498, linked
its ``build/`` to an empty folder and rebuilt every level from the
committed files with 8 threads a tool. The lane was built first by ``make
psr_lane-views NUM_CORES=8`` (2 h 28 min, synthesis to hand-off views),
while the top's flow was still being changed in the working tree. Then
``make signoff NUM_CORES=8`` ran in the same checkout, after a ``git pull``
that brought only records, ``signoff/pending`` and ``runs/signoff.csv``
(commit 3bacc98). It found the lane's views up to date by their content
stamps, ran the lane's whole sign-off while it built the top from synthesis
to views, then ran the top's whole sign-off and every own check.

Reproduction
------------

The rebuilt lane equals the one that passed sign-off: ``6_final.odb``,
``5_route.odb``, ``6_final.def``, the final netlist, the LEF and the slow
Liberty view have the same SHA-1 as in the working build. The GDS has the
same size and differs in 1,224 bytes, of which we read the first ones, all
in the library's and cells' header dates. The SPEF differs in its
``*DATE`` line, and we did not compare the GDS structurally.

The rebuilt top's ``6_final.def`` and final netlist equal those of the
signed-off top, and the stage logs match line for line but for run times
and the databases' hashes. ``5_1_grt.odb`` onward differ in bytes: the
global route stage wrote a different file from the same inputs and the
same log, so something in the database that the DEF does not carry (we
suspect the stored route guides' order) is not repeatable there.

Results
-------

The lane's whole sign-off ran beside the top's build and passed::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's whole sign-off passed, its record check now comparing the run's
figures with the row that the working build's run wrote::

   PASS  drc          3 of 3 items passed, 3005 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of *Top sign-off, second and third runs*: setup
0.038924 ns, hold 0.00347 ns, 335.63 mW. The own checks then ran in the
order of the ``checks`` target:

::

   SCAN SHIFT PASS: 4 of 4 chains shift 2233 bits through, at a 10.0 ns period
   SCAN SHIFT PASS: 19 of 19 chains shift 2233 bits through, at a 10.0 ns period
   FOUR-STATE PASS
   VT SHARE PASS
   FIGURE flat_hold_slack_ps_func_FF -0.0
   FLAT TIMING FAIL: 2 of 6 sessions
   IR SUM PASS
   FLOORPLAN PASS
   FLOORPLAN PASS
   make signoff: lane sign-off 0, top build 0, top sign-off and checks 2 (0 is a pass)
   make signoff wall 3:01:16

The target failed, as it must, on the flat timing check's hold miss at FF
(*Own checks on the signed-off revision A*). That checkout's flat script
was the one before commit a6b5200, which prints the slack to 0.1 ps only.
``make signoff`` took 3 h 01 min from the built lane, with the working
build's own top sign-off and checks running beside it for part of the
time.

Both revisions from an empty build
----------------------------------

We cloned the repository at commit 9df30bc into a fresh checkout, linked its
``build/`` to an empty folder and ran ``make psr_lane-views NUM_CORES=8``
(2 h 21 min). The rebuilt lane's ``6_final.def`` equals the working build's
byte for byte, and so does its revision B DEF after ``make psr_lane-revb``
on the pulled commit 6e20067. The top was then built through routing
(1 h 27 min) beside the working build's runs.

The ``make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record`` that followed
started the built lane again from synthesis::

   stamp: build/psr_lane/stamps/base/synth changed
   stamp: build/psr_lane/stamps/base/floorplan changed

A stamp hashed every command-line setting but the thread count, and
``SIGNOFF_OPTIONS`` reached every sub-make's stamps. We stopped it, and
commit 16faa4a leaves the sign-off run's settings out of the stamps; with
it, a checkout's lane stamps under ``make signoff SIGNOFF_OPTIONS=--record``
equal those of the working build, stage by stage. That checkout's build was
no longer clean, so a new clone at 16faa4a with an empty ``build/`` runs
``make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record`` as one command. It
was stopped in its turn with the machine, and the section *Release 1.0*
records how it ended.

The own checks at the end of ``make signoff`` now run four at a time
(commit 8dbc64a). On the working build's revision A and B databases, with
the same targets and ``-j 4``, every one passed in 22 min 51 s::

   SCAN SHIFT PASS: 4 of 4 chains shift 2233 bits through, at a 10.0 ns period
   SCAN SHIFT PASS: 19 of 19 chains shift 2233 bits through, at a 10.0 ns period
   FOUR-STATE PASS
   VT SHARE PASS
   FLAT TIMING PASS
   IR SUM PASS
   FLOORPLAN PASS
   ECO LIMITS PASS

(each scan shift line twice, for revisions A and B; flat timing and IR sum
twice; floorplan four times; ECO limits twice). From an empty build, the
whole target needs about 6 h 15 min on this machine: the lane 2 h 20 min,
the top 1 h 30 min, the two ECO rounds and views 50 min, the top's two
sign-off runs side by side 1 h 10 min, the checks 25 min.

Release 1.0
-----------

A clone of the repository with an empty ``build/`` (a link to an empty
folder) ran::

   make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record

The command was started at commit 16faa4a and built the lane's synthesis,
floorplan, placement and clock tree (22 min) before the machine stopped it
in the lane's detailed routing. The checkout was then brought to commit
ed56912, whose changes to the build run the own checks four at a time and
touch no stage's inputs, and the same command started again in it. It found
synthesis to the clock tree up to date by their content stamps, routed the
lane again from global routing, and ran to the end: the lane's routing,
final stage, views and revision B round, the two lane sign-off runs beside
the top's build from synthesis through both ECO rounds and views, the two
top sign-off runs side by side, then every own check four at a time.

The second command took 5 h 28 min 42 s of wall time; the first had run
about 1 h 30 min, of which the 22 min up to the clock tree were kept.

Every database equals the working build's that earlier records signed off:

.. list-table::
   :header-rows: 1

   * - File
     - Against the working build
   * - lane ``6_final.def``, revision A and B
     - byte for byte equal
   * - top ``6_final.def`` and ``6_final.v``, revision A and B
     - byte for byte equal
   * - top revision B ``6_final.spef``
     - equal but for its ``*DATE`` line

The sign-off runs::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS psr_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks::

   SCAN SHIFT PASS: 4 of 4 chains shift 2233 bits through, at a 10.0 ns period
   SCAN SHIFT PASS: 19 of 19 chains shift 2233 bits through, at a 10.0 ns period
   FOUR-STATE PASS
   VT SHARE PASS
   FLAT TIMING PASS
   IR SUM PASS
   FLOORPLAN PASS
   ECO LIMITS PASS
   make signoff: lane sign-off 0, top build 0, top sign-off 0, checks 0 (0 is a pass)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 5:28:42

Each scan shift line came twice, for revisions A and B; flat timing and the
IR sum twice, floorplan four times, ECO limits twice (lane 0 of 26,294
instances; top 159 added and 14 moved of 10,452, 1.66%). Their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Sign-off setup at SS, lane / top
     - +11.03 / +38.92 ps
     - +11.03 / +20.14 ps
   * - Sign-off hold, worst, lane / top
     - +10.45 / +3.47 ps (FF)
     - +10.45 / +3.46 ps (FF)
   * - Flat setup at SS, func
     - +11.03 ps
     - +11.03 ps
   * - Flat hold at FF, func
     - +3.29 ps
     - +3.28 ps
   * - Flat insertion and skew, SS / TT / FF
     - 557.4 and 54.8 / 423.4 and 40.9 / 347.4 and 34.1 ps
     - the same
   * - Power, top with four lanes
     - 335.63 mW
     - 335.84 mW
   * - IR sum, VDD and VSS
     - 1.60% and 1.62%
     - 1.60% and 1.62%
   * - Cells, top / resolver
     - 10,444 / 115,572
     - 10,603 / 115,731

The deck checks took 27 min at the lane and 88 min at the top, the two top
runs side by side. With ``--record`` the four runs wrote their rows to the
checkout's ``runs/signoff.csv``, and the file came out equal to the
committed one, so every recorded figure of the working build's runs was met
again exactly.

The Vt share check is not among revision B's own checks in ``make
signoff``. Run by hand on this checkout's revision B databases
(``LANE_DATABASE=build/psr_lane/results/asap7/psr_lane/revb/6_final.odb
TOP_DATABASE=build/psr_top/results/asap7/psr_top/revb/6_final.odb openroad
-exit -no_init -threads 1 scripts/check_vt_share.tcl``)::

   psr_top: 10603 cells, -24.3% against the estimate of 14000, LVT 10128, SLVT 475, RVT 0, 4 SRAM macros, 147720 taps and fillers
   resolver: 115731 cells (top 10603 + 4 x lane 26282), +5.2% against the estimate of 110000, 52 SRAM macros
   pass resolver SLVT: 8.0% of cells (at most 32%)
   VT SHARE PASS
