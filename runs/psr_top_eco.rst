ECO round on the routed top
===========================

The ECO round (``flow/eco/eco_round.tcl``, ``make LEVEL-eco``) takes a routed
database, extracts its wires, runs a list of edit scripts, places the
changed cells with every other cell locked, routes the nets that changed,
fills and writes ``6_1_fill.odb``, from which the final stage and the GDS
follow. This record covers its first runs on the routed top of revision A:
the cause of the router failure of the earlier trial, the round with no
edits, and the repair of the hold paths into the lanes.

Why the first trial's router failed
-----------------------------------

The earlier trial placed 103 repair cells and then stopped its detailed
route at 61,826 violations, 20% into the first pass. We took the routed
top (``5_route.odb`` of the signed-off run), changed nothing or routed 20
nets of our choice, and ran the router alone with the route stage's own
settings, 4 threads each:

.. list-table::
   :header-rows: 1

   * - Setup before detailed_route
     - What the router did
   * - Guides kept on every net (98,403), wires kept
     - Track assignment took every net again (43,259 vertical and 32,926
       horizontal wires, the same as the first route), so it routes the
       whole top a second time: 30% of the first pass after 13 min, 131
       violations; stopped
   * - Guides removed from every net
     - ``[ERROR DRT-0626] Guide loading failed`` at once
   * - 20 nets' wires destroyed, every other net made special with its
       regular wire kept and its guides removed
     - Track assignment of the 20 nets only (186 guides), but the first
       pass took 7 min 43 s for 20% and held 95 violations; stopped
   * - As above, with each held net's wire detached and copied into
       special wiring
     - 9 violations after the first pass and none after the second, in
       6 min 50 s; then a crash while the router wrote its access points
       back (``odb::dbITerm::setAccessPoint`` under ``updateDbAccessPoints``)
   * - As above, with the first route's access points cleared first
     - 0 violations in 455 s; every one of the 20 nets routed, and none of
       the 11,107 held nets changed a shape

The router of this OpenROAD has no incremental mode: it routes every net
that has a guide from scratch, and a net that has wires but no guide is
taken as routable and breaks the first pass, which is what the trial saw
with guides on its 194 nets alone. The round therefore holds every net that
it doesn't route as special wiring for the router's run (its wire detached
and its segments, vias and patches copied into special boxes), clears the
access points of the first route, routes, and then gives each held net its
own wire back. The patches (RECT in the DEF) are not returned by OpenDB's
wire path iterator, so they are read from a DEF written for the purpose.

The round with no edits
-----------------------

``make psr_top-eco-null`` runs the round on the routed top with no edit
script. It read the same slack as the sign-off run (setup +38.9 ps at SS,
hold +3.5 ps at FF) before and after, changed no cell and rerouted no net,
and every net's wire, compared segment by segment, stayed as it was::

   eco: start slow setup 38.9 ps, hold 28.3 ps
   eco: start fast setup 284.4 ps, hold 3.5 ps
   eco: no net to route
   eco: end slow setup 38.9 ps, hold 28.3 ps
   eco: end fast setup 284.4 ps, hold 3.5 ps
   cells_added 0
   nets_rerouted 0
   nets_altered_untouched 0

Hold into the lanes
-------------------

Flat timing across both levels failed hold by 0.03 ps at FF on
``lookup2_valid`` into lane 2, where the top's own sign-off read +12.3 ps.
We timed every lane input pin of the signed-off top both ways, in the
functional mode: the top alone with the lanes by their Liberty views, and
flat with the lanes' netlists and parasitics. The flat session reads the
worst hold path through the pin.

.. list-table:: Top-alone hold slack less flat hold slack, at each lane input pin
   :header-rows: 1

   * - Pins
     - Count
     - Largest difference at FF (ps)
     - Mean at FF (ps)
   * - ``lookup_*``
     - 180
     - 13.3
     - 12.7
   * - ``cfg_req_*``
     - 320
     - 14.2
     - 3.5
   * - ``scan_in``, ``scan_en``
     - 20
     - 12.8
     - 9.8
   * - ``core_rst_n``
     - 4
     - 5.9
     - 2.8

At SS the difference reaches 26.4 ps (mean 13.5 ps), and every lane pin's
flat hold slack there is +21.48 ps or more. A lane's view folds the lane's
own clock path into each pin's hold check without on-chip variation, where
flat timing derates it late, and the lookup paths also count from a
reference register that moves when the lanes' registers join the mean.
That is a property of the boundary, not of one path, so the fix covers
every path into a lane.

We put the margin into the ECO round rather than into the top's repair
after the clock tree. The round repairs on extracted wires, and it serves
revision B too; moving the margin into the tree step would mean routing
the top again. ``flow/psr_top/eco_lane_hold.tcl`` raises the hold
uncertainty at the four lanes' clock pins from 8 ps to 28 ps, and repairs
hold. The 20 ps cover the largest difference seen at FF, 14.2 ps, with
5.8 ps to spare. Fifteen paths missed that target, all lookups and
configuration requests into the lanes. The recorded round (``make
psr_top-eco``, 8 threads, flow of commit db1fa5b)::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -7.947 | -44.063 | u_lane2/lookup_valid
       final |       0 |      12 |            0 |    +0.0% |   0.745 |   0.000 | u_lane2/lookup_label[6]
   eco: 31 nets to route, 11111 held with 190228 shapes
   eco: 0 routing violations, on 0 signal nets
   eco: end slow setup 38.9 ps, hold 28.3 ps
   eco: end fast setup 284.4 ps, hold 3.5 ps
   cells_added 15
   nets_rerouted 31
   nets_altered_untouched 0

.. list-table:: Flat timing across both levels, before and after the round
   :header-rows: 1

   * - Figure
     - Signed-off top (``runs/psr_checks2.rst``)
     - After the round
   * - Hold, worst, FF, both modes
     - -0.03 ps (``lookup2_valid`` into lane 2)
     - +3.29 ps
   * - Hold, worst, SS, both modes
     - +21.48 ps
     - +28.40 ps
   * - Setup, worst, SS
     - +11.03 ps
     - +11.03 ps
   * - Insertion and skew, SS / FF
     - 557.4 and 54.8 ps / 347.4 and 34.1 ps
     - 557.4 and 54.8 ps / 347.4 and 34.1 ps

The flat figures after the round come from ``scripts/check_flat_timing.sh``
on the sign-off folders of an earlier run of the same round, whose
database the sign-off run read before it was stopped (its database had
the ordered wires described below). The same repair added 12 hold buffers
there.
The flat check runs again on the recorded round's sign-off in
``runs/psr_checks3.rst``.

Fixes to the round on the way
-----------------------------

The round went through several runs on the top before the recorded one.
Each stopped on its own check or on a tool failure, which led to a fix:

* The first two stopped on the round's wire comparison: one port net
  (``lookup2_label[16]``), whose buffer the hold repair had tried and taken
  back, had lost its wire and was routed again although its pins had not
  changed. The round now counts a net whose wire changed among the nets to
  route.
* Extraction inside the round's session orders every wire (OpenRCX), and
  the DEF and GDS written from an ordered database lost M2 shapes that the
  database still held: the lane's revision B round failed sign-off's
  ``lvs`` on ``gds/wires`` (5 shapes on M2). The round now extracts in a
  session of its own, and the lane's revision B DEF equals revision A's.
* Held nets keep the router's patches, which OpenDB's path iterator leaves
  out. They are read from a DEF, where a tapered one reads ``NEW M2 TAPER
  ( x y ) RECT``; the first reading took ``TAPER`` for the layer and
  crashed the round.
* A resize by ``replace_cell`` after placement estimates stopped on
  ``EST-0104`` (inconsistent parasitics state), and any resize without the
  incremental global route crashed in its callback. The round starts the
  incremental route before the edits and leaves estimates to the edits
  that need them, and the edits resize through the repairs.
