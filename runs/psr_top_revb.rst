Revision B ECO
==============

Revision B raises the lookup and result budgets to 472 ps and moves the
result buses of pipes 2 and 3 from the south edge to the east edge. It is an
ECO round (``flow/eco/eco_round.tcl``) on each level's routed revision A
database, run by ``make psr_lane-revb`` and ``make psr_top-revb``
(``flow/revb.mk``), with the edits of ``flow/psr_lane/eco_revb.tcl`` and
``flow/psr_top/eco_revb.tcl``.

Lane
----

The lane reads its revision B constraints, a lookup budget of 545 ps, and
repairs setup. Its lookup pins feed the request registers directly, so
nothing needed repair::

   eco: start slow setup 11.0 ps, hold 33.5 ps
   [INFO RSZ-0098] No setup violations found
   eco: no net to route

The round's first run extracted the wires in its own session and wrote the
database afterwards. OpenRCX orders every wire that it extracts, and the
DEF and GDS written from the ordered database lost five M2 shapes that the
database still held, so sign-off failed ``lvs`` on ``gds/wires`` (5 wires,
vias or pins of the database missing from the GDS, on M2 at 70.674
38.763 um and four more). The round now extracts in a session of its own,
and the revision B lane's DEF is byte for byte revision A's.

Top: trials on the routed revision A top
----------------------------------------

Each trial ran the round on a copy of the top's routed revision A database,
8 threads (6 for the first few), in a scratch work folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edits
     - Outcome
   * - 1
     - pins moved; ``repair_design`` and ``repair_timing`` with every move
     - 53 endpoints at -173.1 ps before repair; the repair's buffering
       stopped with ``RSZ-0074`` (no tree from the global routes for a
       result register's net), because the incremental global route still
       held the nets' old routes
   * - 2
     - as 1, incremental global route left out
     - crash in the first resize, in the global router's callback
       (``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``)
   * - 3, 4
     - a repeater beside each pin
     - scripting errors (a port handed to ``get_nets``, a net name with
       brackets), no result
   * - 5
     - a repeater beside each of pipe 2's pins; ``repair_design``
     - ``repair_design`` inserted 159 buffers in 53 nets for slew, 212
       cells added in all, over the 208 that 2% allows
   * - 6
     - repeaters half way and beside the pin; sizing only
     - met setup on placement estimates, then -114.8 ps at SS once routed:
       each 170 um leg took about 200 ps, several on M2
   * - 7
     - three repeaters a net, wires at double width and spacing
     - the router's first pass held 1,294 violations at 70%; stopped
   * - 8
     - three repeaters a net, resistance-aware global route
     - 0 router violations, -36.8 ps at SS: legs of about 100 um still on
       M2, and BUFx2 port buffers driving 26 fF at 134 ps of slew
   * - 9
     - as 8, port buffers resized by ``replace_cell``
     - ``EST-0104`` (inconsistent parasitics state) at the first resize
   * - 10
     - three repeaters a net; setup sized to 40 ps of margin
     - one M2 short left after 64 passes of the router; 14 mm of the
       rerouted nets on M2
   * - 11
     - as 10, M2 in the band east of lane 2 kept at a tenth of its
       capacity for the round
     - M2 down to 6.7 mm and M4 up to 11.0 mm; one M2 short still left,
       stopped

The remaining short lay between a net of a resized cell and a held net
that the router could not move (``_1797_`` and ``net5962``, on M2 at
616.08 41.26 um). The round's first retry, which routes the nets of a
violation again with the others, stopped on ``DRT-0218`` (the held net's new
guide did not reach its driver). The cause was upstream: the setup repair
with a 40 ps margin had resized 175 cells, many of them off the moved
paths, and a resized cell's pins can land under a wire that the round
holds. The edit now lets the repairs touch only the cells on the moved
paths (the repeaters, the port buffers and the inverters before them).

The recorded round
------------------

``make psr_top-revb`` on the top's revision A database of
``runs/psr_top_eco.rst``, 10 threads, ``DETAILED_ROUTE_END_ITERATION=20``
for the round's router, run by make with the revision A stages held as
built (``make -o``), since only the round's scripts had changed after
them. The scripts were those of commit 1e89854 with one difference: the
round then counted moved cells before legalizing them (commit 0c863c8
changed that), so its report reads 0 moved where our own ECO limits check,
on the written database, counts 14::

   eco_revb: 106 result pins on the east edge, pitch 0.384 um
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 324 nets to route, 10977 held with 188746 shapes
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations, on 0 signal nets
   cells_added 159
   cells_resized 59
   cells_moved 0
   cells_start 10452
   added_or_moved_pct 1.52
   nets_rerouted 324
   nets_altered_untouched 0
   eco: end slow setup 18.0 ps, hold 28.3 ps
   eco: end fast setup 145.9 ps, hold 3.5 ps

The setup repair's warning refers to its 40 ps margin on placement
estimates; routed and extracted, the worst setup slack at SS is +18.0 ps
against the 472 ps budgets. The ECO added 159 repeaters (three on each of
pipe 2's 53 nets), resized 59 cells on the moved paths, of which
legalizing moved 14, and rerouted 324 nets: 173 of the top's 10,452
instances added or moved, 1.66% against the 2% limit. Every other net kept
its wire, and no clock cell was touched.

.. list-table:: Top, revision A against revision B (round's own extraction)
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Worst setup slack, SS
     - +38.9 ps (377 ps budgets)
     - +18.0 ps (472 ps budgets)
   * - Worst hold slack, FF
     - +3.5 ps
     - +3.5 ps
   * - Result pins of pipes 2 and 3
     - south edge, M5
     - east edge, M4, 0.384 um apart
   * - Instances without fill and taps
     - 10,452
     - 10,611


Own checks on revision B
------------------------

Each ran by hand with the arguments of ``make checks-revb``, on the two
revision B databases and, for flat timing, on a copy of the netlist and
parasitics that the top's revision B sign-off run wrote (the run that
followed emptied its folder)::

   REVISION=B LEVEL=psr_top DATABASE=.../revb/6_final.odb START=.../base/6_final.odb openroad ... scripts/check_floorplan.tcl
   START=.../base/6_final.odb FINAL=.../revb/6_final.odb openroad ... scripts/check_eco_limits.tcl
   REVISION=B scripts/check_flat_timing.sh <top revb folder> build/signoff/psr_lane_revb build/checks/flat_timing_revb

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, top, revision B
     - FLOORPLAN PASS: 106 pins of 12 buses in bit order on M4, at least
       0.384 um apart (other edges 0.288 um); 463 other pins in their
       revision A places; 8 macros as planned; chains of 679, 679 and 429
   * - Floorplan, lane, revision B
     - FLOORPLAN PASS: 246 pins in their revision A places, 12 macros,
       chains of 1,084 to 1,085 flops
   * - ECO limits, top
     - ECO LIMITS PASS: 4 lanes and 4 SRAMs in place; 525 clock cells,
       none added, moved or resized; 159 added and 14 moved of 10,452
       (1.66%, at most 209); no flop added
   * - ECO limits, lane
     - ECO LIMITS PASS: 12 SRAMs in place; 1,036 clock cells untouched;
       nothing added or moved
   * - Flat timing, both modes at SS, TT and FF, 472 ps budgets
     - FLAT TIMING PASS: setup +11.03 ps at SS, hold +28.40 ps at SS and
       +3.28 ps at FF, insertion and skew as revision A's

Sign-off of the revision B top
------------------------------

The whole run of ``signoff/psr_top_revb.toml``, 12 threads, ``--record``.
A first run failed ``frozen`` on ``pin_order`` alone: ``scan_in[12]`` (was
bottom edge after ``result2_tag[7]``, is bottom edge after
``scan_out[11]``), a pin that stayed where it was while its neighbour moved
east. The configuration now lists it under ``except`` with that reason, and
the second run passed ``frozen`` (7 of 7). Its lines, as far as it had come
when this record was written::

   PASS  size         2 of 2 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   13 of 13 items passed, 80 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  corners      11 of 11 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  frozen       7 of 7 items passed, 159 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 186 s
   PASS  sdc          21 of 21 items passed, 190 s
   PASS  bench        14 of 14 items passed, 242 s
   PASS  macros       11 of 11 items passed, 274 s
   PASS  rtl          6 of 6 items passed, 289 s
   PASS  gatesim      20 of 20 items passed, 298 s
   PASS  power        4 of 4 items passed, 592 s
   PASS  coverage     3 of 3 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  lvs          7 of 7 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 1340 s
   FAIL  routing      5 of 6 items passed, 1787 s
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _4515_ and net6632 at 901.935 20.352 um,
             clknet_3_3__leaf_trunk_1_0_1_0_tap_net and net6553 at 629.271 5.034 um,
             net6626 and u_cfg_stage3.neighbor_done_data[19] at 896.643 19.771 um

and then::

   FAIL  drc          3 of 4 items passed, 2995 s
           fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (901.93, 20.35) in psr_top,
             (629.27, 5.03) in psr_top, (896.64, 19.77) in psr_top and 4 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail psr_lane: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL psr_top_revb (not signed off): 27 passed; failed: routing, drc, levels; not applicable: antenna, rebuilt, faults, record

``gatesim`` runs every bench run on the revision B netlist, so the bench's
11-cycle latency assertion holds there too. The revision B top is not
signed off. ``drc`` finds the same corner spacings as ``routing``. ``levels``
fails because a later round of the lane's revision B, which changed no
shape (its DEF is byte for byte revision A's), wrote the lane's GDS again
after ``psr_lane_revb``'s run had judged it; the lane's run must be made
again on the present file. The run reports 21.9 mW of power, against
335.6 mW for revision A; the ``power`` check passed, and the figure was not
looked into. The figures that ``--record`` wrote were not kept, since the
run failed.

Each of the three corner spacings lies between a repeater net of pipe 2
that the round routed (``net6632`` and ``net6626``, way to east repeater;
``net6553``, port buffer to the first repeater) and a net that the round
held. The round's router reads held nets as special wiring and its own
report listed no violation, so the round's retry, which routes the nets of
a reported violation together, never saw them. The cause and the fix are
the round's: the nets that the edits route must be checked against the
held ones after they get their wires back, and the pairs that break a rule
routed together.

Round with the router's checker
-------------------------------

Once the held nets are normal wires again, the round now runs the router's
checker (``drt::check_drc``) over the area of the nets that it routed, 2 um
around their wires, and counts the markers between a routed net and another
signal net. Markers on one net alone stay with the router's own report,
since the checker also puts false ones where its tile edges part a via from
its wire. Three things were found on the way, each on the revision B top:

* In the round's own session the checker found no marker at all. A fresh
  session on the same database found all three corner spacings, so the
  router keeps its view of the held nets from its run. The checker now
  runs in a session of its own (``flow/eco/eco_check.tcl``).
* Over one box of 352.5 x 47.1 um the checker grew to 25 GB, and the kernel
  stopped the round (out of memory, ``child killed: kill signal``). A
  20 x 20 um box took 1.8 GB. The box is now cut into pieces of at most
  50 um a side, 8 pieces here, which took 5.6 GB and 2 min 40 s at 8
  threads and found the same three markers.
* A second detailed route in the same session, on the 324 nets and the
  three held nets of the markers, stopped at once::

     [ERROR DRT-0218] Guide is not connected to design for net _4515_
     [ERROR DRT-0218] Guide is not connected to design for net u_cfg_stage3.neighbor_done_data\[19\]
     [ERROR DRT-0218] Guide is not connected to design for net clknet_3_3__leaf_trunk_1_0_1_0_tap_net

  The guides covered every pin (we printed them), and the same attempt in a
  fresh session routed with no violation. The router keeps its design from
  the first run, in which those nets were special wiring. An attempt after
  the first now runs in a session of its own (``flow/eco/eco_retry.tcl``),
  which reads the database and the round's state and writes the result.
  Routing all 327 nets again there gave -23.1 ps of setup at SS
  (``result2_label[4]``, 209 ps of slew into the first repeater), because
  the global router's choice of critical nets came out otherwise than in
  the round's session. The further attempt therefore routes only the nets
  of the markers, every other net held with its wire, and gives all of them
  layers by wire resistance.

The round of commit 6e20067, 8 threads::

   eco: 324 nets to route, 10977 held with 188746 shapes
   eco: 0 routing violations, on 0 signal nets
   eco: checker over 8 pieces, 3 markers between touched and other nets, on 6 nets
   eco: attempt 2 on 6 nets, in a new session
   eco: 6 nets to route, 11295 held with 194818 shapes
   eco: 0 routing violations, on 0 signal nets
   eco: checker over 6 pieces, 0 markers between touched and other nets, on 0 nets
   eco: end slow setup 18.0 ps, hold 28.3 ps
   eco: end fast setup 145.9 ps, hold 3.5 ps

.. list-table::
   :header-rows: 1

   * - Round
     - Nets rerouted
     - Checker markers left
     - Setup at SS
     - Added and moved
   * - Before (commit a103561)
     - 324
     - 3 (not looked for)
     - +18.0 ps
     - 173 (1.66%)
   * - With the checker (commit 6e20067)
     - 327
     - 0
     - +18.0 ps
     - 173 (1.66%)

The revision A top's round, run with the checker in a session of its own
but before its box was cut into pieces, found no marker over its 31 nets
(5 areas) and wrote the same netlist and SPEF as before.


Sign-off of the checked revision B
----------------------------------

``psr_lane_revb`` ran again, 4 threads, on the lane's revision B GDS as the
round of commit 6e20067 wrote it (the lane's round routes nothing, so its
DEF is revision A's), and passed::

   SIGNOFF PASS psr_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The three rows of ``signoff/pending`` were taken out after a first top run
reported ``nothing fails under the pending row`` for the corner spacings.
The whole run of ``signoff/psr_top_revb.toml``, 7 threads, ``--record``,
configuration of commit a186b0b::

   PASS  slack        36 of 36 items passed, 113 s
   PASS  frozen       7 of 7 items passed, 169 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  gatesim      20 of 20 items passed, 647 s
   PASS  lvs          7 of 7 items passed, 1064 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 3711 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS psr_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +20.14 ps and hold +3.46 ps, 335.84 mW, 217,079 um of
signal wire, 1.66% of instances added or moved. The 21.9 mW of the failed
run came from ``levels``: with no lane run on the lane's present GDS, the
power check took the lane's power from its Liberty view alone, and with
``psr_lane_revb`` run again it took that run's 78.5 mW a lane.

.. list-table::
   :header-rows: 1

   * - Revision B top sign-off
     - Before the checker (configuration a103561)
     - With the checker (a186b0b)
   * - Verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 30 passed
   * - ``routing``
     - 3 M3 corner spacings
     - pass
   * - ``drc``
     - 7 M3.S.6 markers
     - pass
   * - ``levels``
     - no lane run on the GDS
     - pass
   * - Power
     - 21.9 mW (lane from Liberty)
     - 335.84 mW

Own checks on the same databases, with the levels' sign-off folders of
these runs::

   pass changes: 159 added + 14 moved = 173 of 10452 instances (1.66%, at most 2%, 209); 0 removed, 59 resized in place or moved
   pass added_flops: 0 added, each on a revision A clock net and a scan chain
   ECO LIMITS PASS
   FLOORPLAN PASS
   SCAN SHIFT PASS: 19 of 19 chains shift 2233 bits through, at a 10.0 ns period
   FLAT TIMING PASS
   pass setup func SS: worst slack 11.03 ps
   pass hold func FF: worst slack 3.28 ps
   pass insertion func SS: 557.4 ps at most, over 18714 core_clk flops (17356 in the lanes), limit 595
   pass skew func SS: 54.8 ps, limit 100
   pass VDD: lane 0.206% + top 1.4% = 1.6% (at most 3%)
   pass VSS: lane 0.187% + top 1.43% = 1.62% (at most 3%)
   IR SUM PASS

The worst flat setup path is inside a lane, so the six rerouted nets left it
where it was.

Release 1.1
-----------

Revision B ran again, with the same edit scripts, on release 1.1's routed
revision A databases. The lane's round found nothing to change, as before
(``runs/make_signoff.rst``, *Release 1.1, the working build*).

The top's round, at commit 4594fb2, stopped after its third routing
attempt. Each attempt routes the nets of the markers that the router's
checker finds between a routed net and another one, held nets too; here the
marker moved from one pair of nets to the next (the checker's reports,
``6_1_fill_check_N.*.rpt``):

.. list-table::
   :header-rows: 1

   * - After attempt
     - Marker between touched and other nets (M2, corner spacing)
   * - 1
     - two: ``u_cfg_stage3.neighbor_done_data[10]`` and ``net5656`` at (837.53, 15.44) um, ``_0232_`` and ``result3_label[5]`` at (907.90, 25.86) um on M3
   * - 2
     - ``neighbor_done_data[10]`` and ``neighbor_done_data[11]`` at (903.16, 17.14) um
   * - 3
     - ``_4463_`` and ``neighbor_done_data[10]`` at (903.36, 16.25) um
   * - 4
     - ``_4457_`` and ``_4463_`` at (902.82, 17.14) um
   * - 5
     - none

The round stopped at the third. A trial on a scratch copy of the stopped
round's folder, with a limit of five, ran ``flow/eco/eco_retry.tcl`` again
from the third attempt's database and was clean at the fifth. Commit
e8bd7e6 takes the limit to five, and the round of the working build's
``make signoff`` at that commit went the same way, with the same shape
counts as the trial::

   eco: 325 nets to route, 9952 held with 177811 shapes
   eco: checker over 8 pieces, 2 markers between touched and other nets, on 4 nets
   eco: attempt 2 on 4 nets, in a new session
   eco: checker over 5 pieces, 1 markers between touched and other nets, on 2 nets
   eco: attempt 3 on 2 nets, in a new session
   eco: checker over 2 pieces, 1 markers between touched and other nets, on 2 nets
   eco: attempt 4 on 2 nets, in a new session
   eco: checker over 2 pieces, 1 markers between touched and other nets, on 2 nets
   eco: attempt 5 on 2 nets, in a new session
   eco: 2 nets to route, 10275 held with 184374 shapes
   eco: checker over 1 pieces, 0 markers between touched and other nets, on 0 nets
   cells_added 159
   cells_resized 60
   cells_moved 10
   cells_start 9415
   added_or_moved_pct 1.80
   nets_rerouted 330
   nets_altered_untouched 0
   eco: end slow setup 20.5 ps, hold 26.1 ps
   eco: end fast setup 151.2 ps, hold 7.0 ps

The edit is release 1.0's: 159 cells added and 10 moved, the same number
added as on release 1.0's top, of 9,415 instances against 10,452, so 1.80%
against 1.66% of the 2% allowed. No register was added.

The whole run of ``signoff/psr_top_revb.toml``, 6 threads, ``--record``::

   PASS  frozen       7 of 7 items passed, 152 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 880 s
   PASS  ir           2 of 2 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 3690 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail psr_lane: build/signoff/psr_lane_revb/report.json says OPEN [open: listed at the block's level]
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN psr_top_revb (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Every check of the top's own passes; ``levels`` stays open while the lane's
revision B run is OPEN on its tool rows (``tb/pending``).

.. list-table::
   :header-rows: 1

   * - Revision B top
     - Release 1.0
     - Release 1.1
   * - Setup at SS / hold at FF
     - +20.14 / +3.46 ps
     - +20.16 / +6.99 ps
   * - Added and moved
     - 173 of 10,452 (1.66%)
     - 169 of 9,415 (1.80%)
   * - Cell area
     - 1,526.5 um²
     - 1,455.3 um²
   * - Power, four lanes
     - 335.84 mW
     - 336.48 mW
   * - Signal wire
     - 217,079 um
     - 217,907 um
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN, 29 passed, ``levels`` open

The own checks of revision B passed on these databases: ECO limits at both
levels, the lane's byte-for-byte comparison, scan shift through 4 and 19
chains, Vt share (resolver 97,734 cells, 7.5% SLVT), floorplan of both
levels, flat timing (setup +16.52 ps at SS, hold +6.74 ps at FF, insertion
591.8 ps at SS) and IR sum (1.61% VDD, 1.63% VSS); their lines are in
``runs/make_signoff.rst``, *Third run*.
