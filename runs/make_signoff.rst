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

Release 1.1, the working build
------------------------------

Release 1.1 was built in the working build, not yet from an empty one. Its
lane stages are those of commit 32b7eaa with the lane's ECO round
(``flow/psr_lane/eco_setup.tcl``); the lane's synthesis to revision B was
already built when ``make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record``
started at commit fd3c55a, and its content stamps held every lane stage.

First run, commit fd3c55a
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's two sign-off runs went beside the top's build, 4 threads each::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL psr_lane_revb (not signed off): 27 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The lane's revision B round found nothing to change and wrote a database
byte for byte equal to revision A's (same SHA-1 of ``6_final.odb``,
``6_final.def`` and ``6_final.v``), and ``frozen`` stops on that::

   ERROR frozen       0 of 1 items passed, 62 s
           error run: frozen.start is the final layout itself

``goals`` then has no ``cells_added`` to count. Both stand as tool rows in
``tb/pending``, with ``scripts/check_revb_unchanged.sh`` (seen to fail on a
copy with one byte changed and on a missing file) and the ECO limits check
in their place. Run again with the rows::

   SIGNOFF OPEN psr_lane_revb (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The top was built from synthesis on the lane's final views (1 h 35 min to
its views, 53 min of it the detailed route) and its revision B round ran.
The first top sign-off failed ``structure`` on an input without a driver,
the scan order's defect of ``runs/psr_top_scan_order.rst``, and both top
runs were stopped.

Second run of the top, commits f522f19 and 4594fb2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the fix of commit f522f19 the top was built again from its clock tree
stage. Its sign-off passed ``structure``, ``equiv`` and every check up to the
decks, and the flat timing check, run on its folder beside it, failed one
item at SS::

   FAIL insertion func SS: 595.6 ps at most, over 18914 core_clk flops (17548 in the lanes), limit 595

The latest registers were lane 1's range entries; the lanes' latest
arrivals were 584.2, 595.6, 586.2 and 591.9 ps and the top's 579.3 ps. The
entries' gated trees end later than in release 1.0, since the entries spread
(``runs/psr_lane_route_time.rst``), and the top's balance left lane 1 6.5 ps
behind lane 2. Commit 4594fb2 adds ``flow/psr_top/eco_lane_clock.tcl`` to the
top's ECO round: the buffer that drives ``u_lane1/core_clk`` goes to SLVT,
with its outline, pins and wires unchanged. A trial round on the same
routed top, timed flat with the round's own extraction, which read the
unchanged top at 595.6 ps as sign-off's did, gave lane 1's latest register
590.0 ps and the whole 591.9 ps (lane 3), with the round's setup +101.6 ps
and hold +26.0 / +7.0 ps at SS / FF.

The revision B round on the rebuilt top stopped::

   eco: checker over 2 pieces, 1 markers between touched and other nets, on 2 nets
   Error: eco_retry.tcl, 44 eco: routing violations after 3 attempts

on a corner-spacing marker between the rerouted
``u_cfg_stage3.neighbor_done_data[10]`` and the held ``_4463_``, which a
fourth attempt would route; the limit of three attempts is in
``flow/eco/eco_procs.tcl``, an input of the lane's ECO stage too, so raising
it rebuilds both levels (``tb/pending``, ``top_revb_eco_route``).

The top's ECO round then ran in the working build with the edit::

   eco: lane_clock_1 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   eco: 113 nets to route, 10005 held with 178611 shapes
   eco: checker over 13 pieces, 0 markers between touched and other nets, on 0 nets
   eco: end slow setup 101.6 ps, hold 26.0 ps
   eco: end fast setup 291.9 ps, hold 7.0 ps

and the top's sign-off on its final database::

   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on revision A, each run by its ``make`` target on the final
databases and the two sign-off folders::

   SCAN SHIFT PASS: 4 of 4 chains shift 2257 bits through, at a 10.0 ns period
   SCAN SHIFT PASS: 19 of 19 chains shift 2257 bits through, at a 10.0 ns period
   FOUR-STATE PASS
   VT SHARE PASS
   FLAT TIMING PASS
   IR SUM PASS
   FLOORPLAN PASS
   FLOORPLAN PASS

and the proofs (``make check-proofs``: ``one_command``, 4 tasks, and
``entry_live``, each DONE (PASS)). The lane's checks and the proofs ran
once the lane was final, the top's once its ECO round had written its final
database. Flat timing, from
``build/checks/flat_timing``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func and shift
     - Insertion and skew
   * - SS
     - +16.52 ps
     - +25.93 ps
     - 591.9 and 54.6 ps
   * - TT
     - –
     - –
     - 448.6 and 40.3 ps
   * - FF
     - +289.99 ps
     - +6.74 ps
     - 368.1 and 34.3 ps

The worst flat setup path is the lane's own (+16.52 ps, as in its sign-off),
and the worst flat hold path runs inside the top, from
``u_cfg_stage0.command_data[13]`` into the neighbor SRAM of translate 0.

The revision B round on this top stopped as on the one before, after three
attempts, on one marker. Revision B of the top was therefore neither built
nor signed off for release 1.1, and its own checks did not run; the lane's
revision B checks passed (scan shift, floorplan, ECO limits: 0 of 22,054
instances, and the byte-for-byte comparison).

Times: the lane's two sign-off runs 24 and 34 min with 4 threads each, the
top from synthesis to its views 1 h 35 min, the top again from its clock
tree to its views 1 h 0 min (the detailed route 45 min, beside the landing
checks), the top's ECO round again with its final stage and views 20 min,
and its sign-off 59 min (its deck checks 47 min) with the revision B round beside it.

With ``--record`` the runs of psr_lane, psr_lane_revb and psr_top wrote their
rows to ``runs/signoff.csv``. The rows of psr_top_revb were still those of
release 1.0 after this run, since no revision B top of release 1.1 was
signed off.

Third run, commit e8bd7e6
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit e8bd7e6 lets the ECO round take up to five routing attempts
(``flow/eco/eco_procs.tcl``), after a trial from the stopped round's third
attempt, on a scratch copy of its folder, was clean at the fifth
(``runs/psr_top_revb.rst``, *Release 1.1*), and writes the views' SPEF
with an empty ``*DATE``. The round's scripts are inputs of the lane's ECO
stage, so ``make signoff NUM_CORES=8 SIGNOFF_CORES=6
SIGNOFF_OPTIONS=--record`` in the working build ran the lane from its ECO
stage (3 min, its round as before), its final stage, views and revision B,
then the top from synthesis to its views and its revision B, each level's
sign-off runs and every own check, in 3 h 35 min::

   stamp: build/psr_lane/stamps/base/eco changed
   stamp: build/psr_top/stamps/base/synth changed
   make signoff: lane sign-off 2, top build 0, top sign-off 2, checks 0 (0 is a pass)

The sign-off verdicts, 6 threads each, the lane's runs beside the top's
build and the top's two side by side::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN psr_lane_revb (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN psr_top_revb (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The top's revision B run fails nothing of its own; its ``levels`` reads the
lane's revision B run::

   OPEN  levels       0 of 1 items passed, 0 s
           fail psr_lane: build/signoff/psr_lane_revb/report.json says OPEN [open: listed at the block's level]
   PASS  goals        4 of 4 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 152 s
   PASS  drc          3 of 3 items passed, 3690 s

With ``--record`` the rows of psr_lane, psr_lane_revb and psr_top came out
equal to the committed ones, so revision A's figures are those of the
second run, and the rows of psr_top_revb are now release 1.1's: setup
+20.16 ps at SS, hold +25.9 / +15.8 / +6.99 ps at SS / TT / FF, cell area
1,455.3 um², power with four lanes 336.48 mW, 217,907 um of signal wire,
1.80% of instances added or moved. The hold buffers of the final databases
(``scripts/probes/hold_targets.tcl``) are 585 in the lane and 600 in the
top, 88 of them on scan inputs, in both revisions of the top.

The own checks, four at a time, every one passing; revision B's lines::

   pass changes: 159 added + 10 moved = 169 of 9415 instances (1.80%, at most 2%, 188); 0 removed, 60 resized in place or moved
   pass clock_tree: 528 clock cells on 386 clock nets (...), none added, moved or resized
   pass macros: 4 psr_lane, 4 fakeram7_256x32 in their revision A places and orientations
   ECO LIMITS PASS
   pass changes: 0 added + 0 moved = 0 of 22054 instances (0.00%, at most 2%, 441); 0 removed, 0 resized in place or moved
   ECO LIMITS PASS
   REVB UNCHANGED PASS
   SCAN SHIFT PASS: 4 of 4 chains shift 2257 bits through, at a 10.0 ns period
   SCAN SHIFT PASS: 19 of 19 chains shift 2257 bits through, at a 10.0 ns period
   pass resolver_revb SLVT: 7.5% of cells (at most 32%)
   VT SHARE PASS revision B
   FLOORPLAN PASS
   FLOORPLAN PASS
   pass setup func SS: worst slack 16.52 ps
   pass hold func FF: worst slack 6.74 ps
   pass insertion func SS: 591.8 ps at most, over 18914 core_clk flops (17548 in the lanes), limit 595
   pass skew func SS: 54.4 ps, limit 100
   FLAT TIMING PASS
   pass VDD: lane 0.211% + top 1.4% = 1.61% (at most 3%)
   pass VSS: lane 0.192% + top 1.44% = 1.63% (at most 3%)
   IR SUM PASS

and revision A's as in the second run (scan shift 4 and 19 chains,
four-state, Vt share, flat timing with 591.9 ps of insertion at SS, IR sum,
floorplan of both levels, both proofs).

Times, from the files' dates: the lane's ECO, final and views 10 min and
its revision B 9 min; the lane's two sign-off runs 16 and 18 min beside the
top's build; the top from synthesis to its views 1 h 21 min, its detailed
route 45 min of it; the top's revision B round with five attempts, its
final stage and views 28 min; the two top sign-off runs side by side 1 h
1 min (each one's deck checks 62 min, begun with its first checks); the own
checks 26 min after them.

The picture ``runs/psr_top_11_revb_routed.png`` was drawn from this run's
revision B top by ``flow/lib/save_image.tcl`` and reduced to 8 colours, as
``make psr_top-revb-image`` does, under a name of its own so that release
1.0's picture stays.

The pictures ``runs/psr_top_11_routed.png`` and ``runs/psr_lane_11_routed.png``
were drawn from the working build's final databases by
``flow/lib/save_image.tcl`` and reduced to 8 colours, as ``make
psr_top-routed-image`` and ``make psr_lane-routed-image`` do, under names of
their own so that release 1.0's pictures stay.

Release 1.1, the release run
----------------------------

A clone of commit afa2e02 with an empty ``build/`` (a link to an empty
folder), on a machine with nothing else running, started::

   make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record

with an empty HOME. The lane's synthesis, floorplan, placement and clock
tree took 13 min and its global route 5 min more, and each stage's database
has the SHA-1 of the working build's (``1_synth.odb`` b383a476e3b3,
``3_place.odb`` d50a6dde2809, ``4_cts.odb`` 965b24af90cd, ``5_1_grt.odb``
5913a2a594fe). The end of that session stopped it in the lane's detailed
route.

Second part
~~~~~~~~~~~

The checkout was brought to commit 93b2696, whose two commits after
afa2e02 change only this record, and the same command started again in it
at 18:56, with an empty HOME and nothing else running. Its content stamps
kept the lane's stages through the clock tree; the route stage runs global
and detailed route together, so the global route was made again. Times by
part, from the command's log and the files' times:

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - lane global route, again
     - 4 min
   * - lane detailed route, 8 threads
     - 2 h 58 min
   * - lane fill, ECO round and final stage
     - 4 min
   * - lane views (three corners, a session each) and revision B
     - 7 min
   * - lane sign-off runs, beside the top's build: psr_lane, then
       psr_lane_revb
     - 28 min, 33 min
   * - top synthesis, floorplan, placement and clock tree
     - 25 min
   * - top global route and detailed route, 8 threads
     - 4 min, 51 min
   * - top fill, ECO round and final stage
     - 5 min
   * - top views
     - 10 min
   * - top revision B round
     - 26 min (five routing attempts, as in the working build)

The lane's detailed route went iteration by iteration as in the working
build (11,571 violations after the first, 2,151, 1,796, 96, 3, 3, then 0),
and every routed and final database so far has the working build's SHA-1:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-1, release run and working build
   * - lane ``5_2_route.odb``
     - b92a1c45ae84
   * - lane ``6_final.odb``, revision A, and revision B's, equal to it
     - 02717954726a
   * - top ``5_2_route.odb``
     - fe6fa947799c
   * - top ``6_final.odb``
     - 402a85d1531e
   * - top ``6_final.def``, ``6_final.v``
     - 925c918b232d, fcf257e2797a
   * - top revision B ``6_final.odb``
     - 4697d3ae4c97
   * - top revision B ``6_final.def``, ``6_final.v``
     - e1b9b872268f, fa750a933bb1

The lane's two sign-off runs gave::

   SIGNOFF PASS psr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN psr_lane_revb (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Both found ``lock`` not applicable: the clone's folder had no copy of the
locked limits and bench beside it, which the working build's checkout has,
so nothing was compared. The copies were put beside the clone during the
lane's runs, so the top's runs and any later run compare them; ``signoff
lock`` in the working checkout gives LOCK PASS. With ``--record`` the lane's
runs left ``runs/signoff.csv`` of the clone unchanged.

The top's revision B round moved its marker as in the working build and was
clean at its fifth attempt::

   eco: attempt 5 on 2 nets, in a new session
   eco: 0 routing violations, on 0 signal nets
   eco: checker over 1 pieces, 0 markers between touched and other nets, on 0 nets
   eco: end slow setup 20.5 ps, hold 26.1 ps
   eco: end fast setup 151.2 ps, hold 7.0 ps

At 00:20, 5 h 24 min after the second part started, the command was
writing the top's revision B reports and views, and the end of the session
stopped it there. Every build stage of both levels and both revisions was
then kept by its content stamp.

Third part
~~~~~~~~~~

The checkout was brought to commit c56ce58, which changes only this record,
and the same command started again at 00:37, with an empty HOME and nothing
else running but two read-back proofs of about 90 s each at 01:55 to 01:59
(``runs/rtl_freeze.rst``, *Read-back proved*). Times by part, from the log
and the files' times:

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - top revision B reports and views
     - 11 min
   * - lane sign-off runs, the first beside the top's views: psr_lane, then
       psr_lane_revb
     - 32 min, 26 min
   * - top sign-off runs, psr_top and psr_top_revb side by side
     - 1 h 33 min (drc 5,589 and 5,610 s, mutants 2,815 and 2,891 s)
   * - own checks of both revisions
     - 26 min
   * - third part in all
     - 2 h 57 min

The top's two runs took 23 min longer than in the working build's third
run, where drc took 3,634 and 3,690 s and mutants 1,380 and 1,490 s on the
same databases. We found no cause on the machine; the two proofs ran for
less than 4 min of it.

The four sign-off runs gave::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN psr_lane_revb (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN psr_top_revb (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   make signoff: lane sign-off 2, top build 0, top sign-off 2, checks 0 (0 is a pass)

Each compared the locked limits and bench this time (``lock`` passed in all
four), and each verdict is the working build's. The lane's revision B run
stops on its two tool rows, and the top's on ``levels``, which reads it.
The own checks of both revisions passed::

   FOUR-STATE PASS
   IR SUM PASS
   IR SUM PASS
   SBY  3:09:11 [build/checks/proofs/one_command_lane0] DONE (PASS, rc=0)
   SBY  3:09:33 [build/checks/proofs/one_command_lane1] DONE (PASS, rc=0)
   SBY  3:10:03 [build/checks/proofs/one_command_lane2] DONE (PASS, rc=0)
   SBY  3:10:29 [build/checks/proofs/one_command_lane3] DONE (PASS, rc=0)
   SBY  3:12:20 [build/checks/proofs/entry_live] DONE (PASS, rc=0)
   FLOORPLAN PASS
   SCAN SHIFT PASS: 4 of 4 chains shift 2257 bits through, at a 10.0 ns period
   FLOORPLAN PASS
   ECO LIMITS PASS
   REVB UNCHANGED PASS
   SCAN SHIFT PASS: 4 of 4 chains shift 2257 bits through, at a 10.0 ns period
   VT SHARE PASS
   FLOORPLAN PASS
   FLAT TIMING PASS
   VT SHARE PASS revision B
   FLAT TIMING PASS
   ECO LIMITS PASS
   FLOORPLAN PASS
   SCAN SHIFT PASS: 19 of 19 chains shift 2257 bits through, at a 10.0 ns period
   SCAN SHIFT PASS: 19 of 19 chains shift 2257 bits through, at a 10.0 ns period

The top's revision B ECO limits gave 159 added and 10 moved, 169 of 9,415
instances (1.80%), as in the working build. With ``--record`` the four runs
left ``runs/signoff.csv`` of the clone unchanged, so it equals the committed
one. The proof of the range read-back came after commit c56ce58 and was not
part of this run.

Whole run
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - first: lane synthesis to global route, then stopped in the lane's
       detailed route by the end of the session
     - 18 min of kept work
   * - second: from the lane's global route through the top's revision B
       round
     - 5 h 24 min
   * - third: the top's revision B views, the four sign-off runs and the
       own checks
     - 2 h 57 min
   * - in all, without the lost detailed route of the first part
     - 8 h 39 min

Release 1.0's release run took 3 h 32 min. Most of the difference is the
lane's detailed route (2 h 58 min against about 55 min), which the range
entries' spread doubled (``runs/psr_lane_route_time.rst``), and the top's
sign-off runs. So release 1.1 builds and signs off from an empty build with
one command, with the verdicts of the working build, in about 8 h 40 min on
this machine, more than one working session, which is why it ran in three
parts, each resumed by its content stamps.

Release 1.2, the release run
----------------------------

A clone of commit b09c7fb with an empty ``build/`` (a link to an empty
folder under ``/var/cache``) and the locked limits and bench beside it
started at 17:31, on a machine with nothing else running, with an empty HOME
and a cleared environment as in the landing checks::

   make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record

Lane
~~~~

Every lane stage wrote the working build's database (``runs/psr_lane_12.rst``,
*Rebuilt from the clock tree stage*), byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-1, release run and working build
   * - ``1_synth.odb``, ``3_place.odb``
     - ef621883cfcb, 69d5e14cb3e1
   * - ``4_cts.odb``, ``5_1_grt.odb``
     - 64aad73e8f5c, 236eac17692d
   * - ``5_2_route.odb``
     - 451e4e977f9e
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - 7409f0d8258b, 87a87c7743fe, ea917d8b5c31

The detailed route, alone on the machine at 8 threads, went through the same
iterations (8,947, 1,337, 991, 29, 7, 7, then 0 violations) and took::

   Elapsed time: 1:37:55[h:]min:sec. CPU time: user 43536.89 sys 573.68 (750%). Peak memory: 14287192KB.

that is 1 h 37 min 55 s of wall time and 12 h 15 min of CPU time, 8 min over
the target of 1 h 30 min. The same route in the working build, with a
6-thread top route beside it, took 1 h 29 min 00 s and 11 h 08 min of CPU
time for the same database; its router's first iteration took 18 min 26 s
there and 23 min 35 s here. The route did the same work both times, so the
difference lies in the machine's speed at the time, which we did not
measure.

The lane's revision B round found no setup violation under revision B's
budgets and had no net to route, as in release 1.1::

   eco: start slow setup 44.2 ps, hold 32.4 ps
   eco: 0 nets lost their wires in the incremental global route, routed with the touched ones
   eco: no net to route
   eco: end slow setup 44.2 ps, hold 32.4 ps

Its DEF and netlist equal revision A's byte for byte, but unlike release
1.1's its database does not: both are 52,717,308 bytes and differ in
2,134,418 of them (revision B's ``6_1_fill.odb`` and ``6_final.odb``
b8c5f25cb87c). A second run of the round on a copy of the lane's folder
wrote the same SHA-1. We did not read which records moved. The lane's worst
path from its lookup pins keeps +173.5 ps at SS under revision B's 545 ps
budget, against +269.3 ps under revision A's 450 ps
(``scripts/probes/lookup_slack.tcl`` on the release run's databases), so the
later input leaves the lane less time and still no violation.

The lane's two sign-off runs went while the top was built, 4 threads each::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With the database's bytes changed, ``frozen`` no longer stops on "frozen.start
is the final layout itself" but judges revision B against revision A, and
passes, as ``goals`` does::

   PASS  frozen       6 of 6 items passed, 110 s
           note: nothing fails under the pending row psr_lane_revb:frozen in signoff 1.6d: remove the row if its fault is mended
   PASS  goals        2 of 2 items passed, 0 s
           note: nothing fails under the pending row psr_lane_revb:goals:eco_added_moved_pct in signoff 1.6d: remove the row if its fault is mended

The two tool rows of ``tb/pending`` were therefore removed (commit 25045cb),
and the byte-for-byte comparison that stood in for ``frozen``
(``scripts/check_revb_unchanged.sh``) left the revision B checks of ``make
signoff``, since it fails by design where the files differ. The release run
started before that commit, so its revision B checks still ran the
comparison (below).

Top and the end of the run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from 19:55 (synthesis to global route 27 min, detailed
route 47 min, ECO round, final stage and views 10 min); its revision B round
routed in one attempt (11 min, views at 21:38). The whole command ended at
23:19 with exit status 2 after 5 h 48 min 11 s of wall time (``/usr/bin/time``),
in one part::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL psr_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS psr_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   make signoff: lane sign-off 0, top build 0 and 0, top sign-off 2 and 0, checks 2 and 2 (0 is a pass)

psr_top fails one hold path at FF by 1.55 ps (``runs/psr_top_12.rst``,
*Release run and the hold repair's margin*). The own checks: flat timing
failed hold at FF in both revisions (worst flat slack -2.60 and -0.12 ps;
which value belongs to which revision was not read before this record was
written), with flat insertion 548.0 ps and skew 80.3 ps at SS, both within
the targets; ``REVB UNCHANGED FAIL`` as expected once the lane's revision B
database differs (the check left ``make signoff`` at commit 25045cb); scan
shift, four-state, Vt share, IR sum, floorplan, ECO limits and the proofs
passed. With ``--record`` the runs rewrote ``runs/signoff.csv``, committed
from the clone. Release 1.2 is therefore not signed off by this run.

The top rebuilt from its ECO stage with the 3 ps repair margin (commit
b718222), in a working build that holds copies of this run's folders, passed
every check of its sign-off run but ``record``, which compared with release
1.1's row (setup +182.5 ps against +101.6 ps)::

   SIGNOFF FAIL psr_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its flat timing check and revision B were not run.

Release 1.2, the release run after the translate stage's mend
-------------------------------------------------------------

A clone of commit 6d30c9f (which differs from the working build's commit
4a18bd6 in the ORFS job slots, the README and the top's sign-off reason for
the FIFO words' crossing) with an empty ``build/`` (a link to an empty folder
under ``/var/cache``) and the locked limits and bench beside it started at
22:01:36, with an empty HOME and a cleared environment as in the landing
checks::

   /usr/bin/time -v make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record

The landing checks ran on another clone beside it for the first 11 minutes
(until 22:12, before the lane's global route); nothing else ran on the
machine after that.

Times
~~~~~

From the command's log and the files' times:

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - lane synthesis, floorplan, placement and clock tree (4_cts.odb at 22:11)
     - 10 min
   * - lane global route
     - 3 min
   * - lane detailed route, 8 threads (same iterations as before: 8,947
       violations after the first)
     - 44 min 25 s, 5 h 32 min CPU
   * - lane fill, ECO round, final stage, views and revision B (22:58 to 23:12)
     - 13 min
   * - lane sign-off runs, beside the top's build: psr_lane, then
       psr_lane_revb (ended 23:32 and 23:51)
     - 39 min in all
   * - top synthesis to global route (23:12 to 23:33)
     - 21 min
   * - top detailed route, 8 threads
     - 26 min 47 s
   * - top fill, two ECO rounds, final stage and views (to 00:04)
     - 4 min
   * - top revision B round and views (to 00:17)
     - 13 min
   * - top sign-off runs (ended 01:02 and 01:16; drc about 53 min of each)
     - 59 min
   * - own checks of both revisions
     - 16 min

The whole command ended at 01:31:51 with exit status 0 after 3 h 30 min 15 s
of wall time and 22 h 9 min of CPU time (``/usr/bin/time``; peak resident
memory 14.4 GB, in the lane's detailed route), in one part.

The lane's detailed route took 44 min 25 s here against 38 min 47 s for the
same database in the working build on this machine; we did not measure the
cause of the difference.

Results
~~~~~~~

::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS psr_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   make signoff: lane sign-off 0, top build 0 and 0, top sign-off 0 and 0, checks 0 and 0 (0 is a pass)

Every own check passed in both revisions: flat timing (``FLAT TIMING PASS``
in each mode and corner), scan shift (4 of 4 lane chains, 19 of 19 top
chains), four-state, Vt share, IR sum, floorplan (four runs), ECO limits and
the proofs (``one_command`` for each lane, ``entry_live``,
``range_readback``).

Every lane database, DEF and netlist equals the working build's byte for
byte (``5_2_route.odb`` 451e4e977f9e, ``6_final.odb`` 7409f0d8258b,
``6_final.def`` 87a87c7743fe, ``6_final.v`` ea917d8b5c31, as in release
1.2's first release run). At the top, synthesis, floorplan, placement and
the clock tree wrote the working build's databases (``4_cts.odb``
d1bf5aca98cf); from the global route on, the ``.odb`` files differ in their
bytes (``5_1_grt.odb`` 60f26a23a9b1 here, b957ea7841c8 there), while the
global route's log is the same but for times, and the final DEF and netlist
of both revisions equal the working build's (revision A ``6_final.def``
f5942888b78e, ``6_final.v`` 2e07ebe47473; revision B ``6_final.def``
34094cd95915, ``6_final.v`` 2411fb9d6aab). We did not read which records of
the databases differ.

The figures therefore equal the working build's at commit 4a18bd6
(``runs/translate_force.rst``), and ``--record`` rewrote
``runs/signoff.csv`` with no change. From this run's logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup at SS, lane / top / flat
     - +44.0 / +157.6 / +72.18 ps
     - +44.0 / +45.1 / +52.36 ps
   * - hold at FF, lane / top / flat
     - +8.3 / +6.7 / +6.45 ps
     - +8.3 / +6.7 / +6.45 ps
   * - flat clock insertion and skew at SS
     - 545.8 and 84.2 ps
     - 545.8 and 84.2 ps
   * - cells, lane / top / resolver
     - 22,091 / 9,504 / 97,868 (-11.0%)
     - 22,091 / 9,664 / 98,028 (-10.9%)
   * - resolver SLVT
     - 16.4%
     - 16.4%
   * - power, lane / top with four lanes
     - 78.78 / 336.70 mW
     - 78.78 / 336.89 mW
   * - IR sum, VDD / VSS
     - 1.64% / 1.63%
     - as revision A
   * - ECO, added + moved
     - –
     - top 160 + 17 of 9,512 instances (1.86%), lane 0 of 22,103

``scripts/probes/hold_targets.tcl`` on this run's final databases counts
582 hold buffers in the lane and 855 at the top, 89 of them on scan inputs
alone, as in the working build.

Release 1.2 is signed off by this run, except its lane power target (78.78
mW against 78.55 mW, ``runs/psr_lane_12.rst``, *Power against the wire*),
which stays missed.
