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
for the round's router (flow of this record's commit, run by make with the
revision A stages held as built, since only the round's scripts had
changed)::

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
pipe 2's 53 nets), 1.52% of the top's 10,452 instances against the 2%
limit, resized 59 cells on the moved paths, moved none, and rerouted 324
nets. Every other net kept its wire, and no clock cell was touched.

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

