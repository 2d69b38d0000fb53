Runs
====

One row for each run that reached a stage and decided something. Slack is
the worst at the slow corner (SS, 0.63 V, 100 C) unless marked, TNS is the
total negative setup slack, and area is the standard-cell area without the
SRAMs. Placement figures use ideal clocks and placement parasitics. A dash
means the stage did not give the figure. Each run has a record beside this
page.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis at 16, 32 and 48 range entries
     - lane
     - placement
     - +54.3, +58.8, +35.3
     - 0
     - –
     - –
     - –
     - –
     - *Lane through placement*
   * - Lane, 48 entries, commit f5c857a
     - lane
     - placement
     - +35.3
     - 0
     - –
     - –
     - –
     - 3,337
     - *Lane through placement*
   * - Lane flow checks on planted faults
     - lane
     - placement
     - –
     - –
     - –
     - –
     - –
     - –
     - *Lane flow checks on bad inputs*
   * - Lane after the range table fix, commit 585bf65
     - lane
     - placement
     - -14.9
     - –
     - –
     - –
     - –
     - –
     - *Lane clock tree and repair*
   * - Lane tree, SRAMs on the leaf nets
     - lane
     - clock tree
     - +6.9
     - –
     - -74.1 (FF)
     - –
     - –
     - 3,893
     - *Lane clock tree and repair*
   * - Lane tree, a buffer for each SRAM
     - lane
     - clock tree
     - +9.8
     - 0
     - +12.7 (FF)
     - –
     - –
     - 3,885
     - *Lane clock tree and repair*
   * - Lane routed and signed off once, flow of commit 0cb3bed
     - lane
     - sign-off (FAIL)
     - +12.9
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 3,903
     - *Lane routing*, *Lane sign-off, first whole run*
   * - Lane rebuilt with the 2.7 um grid, scan_en buffered, commit 9359310
     - lane
     - sign-off (PASS)
     - +11.0
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 3,960
     - *Lane sign-off, second whole run*
   * - Top, lane views from the placed lane, commit 8ce09d9
     - top
     - placement
     - +6.9
     - 0
     - –
     - –
     - –
     - 1,181
     - *Top flow checks on bad inputs*
   * - Top, stronger grid and one setup repair, commit 4df6e4c
     - top
     - placement
     - +86.2
     - 0
     - –
     - –
     - –
     - 1,193
     - *Top through placement*
   * - Top grid against a drop estimate
     - top
     - placement
     - –
     - –
     - –
     - –
     - –
     - –
     - *Top power grid against a drop estimate*
   * - Top tree trials, stock tree against the trunk, on the lane's placed database
     - top
     - clock tree
     - +15.1
     - 0
     - +8.0
     - –
     - –
     - –
     - *Top clock tree*
   * - Top on the lane's routed views, flow of commit 2342a12
     - top
     - clock tree
     - +32.8
     - 0
     - +8.8 (FF)
     - –
     - –
     - 1,395
     - *Top clock tree*
   * - Top on the lane's routed views, flow of commit 2342a12
     - top
     - sign-off (FAIL: slack, clocks, electrical, record)
     - +45.3
     - 0
     - -2.4 (FF)
     - 0
     - 0 (router)
     - 1,413
     - *Top routing*, *Top sign-off, first whole run*
   * - Top, leaf buffers moved and unloaded padding removed, commit a5c45f8
     - top
     - sign-off, stopped (electrical: 1 pin)
     - +50.2 (flow)
     - 0
     - +4.0 (FF, flow)
     - 0
     - 0 (router)
     - 1,470
     - *Top sign-off, second and third runs*
   * - Top, 40% slew margin at global route, commit 605b498
     - top
     - sign-off (PASS)
     - +38.9
     - 0
     - +3.5 (FF)
     - 0
     - 0 (router)
     - 1,500
     - *Top sign-off, second and third runs*
   * - Both levels from an empty build by make signoff, commit 605b498
     - lane, top
     - sign-off (PASS, PASS); own checks fail on flat timing
     - +11.0, +38.9
     - 0
     - +10.4, +3.5 (FF)
     - 0
     - 0 (router)
     - 3,960, 1,500
     - *Whole sign-off from an empty build*
   * - ECO round with no edits on the routed top, commit b9b148c
     - top
     - ECO round
     - +38.9
     - 0
     - +3.5 (FF)
     - –
     - no net routed
     - 1,500
     - *ECO round on the routed top*
   * - Top ECO round, hold at the lane pins, commit db1fa5b
     - top
     - sign-off
     - +38.9
     - 0
     - +3.5 (FF); flat +3.29 (FF)
     - 0
     - 0 (router)
     - 1,502
     - *ECO round on the routed top*, *Top sign-off after the ECO round*
   * - Lane scan restitch along the clock tree, trial variant
     - lane
     - clock tree
     - +10.1
     - 0
     - +12.7 (FF)
     - –
     - –
     - 3,725
     - *Lane scan chains restitched along the clock tree*
   * - Lane revision B ECO round, commit fccfe54
     - lane
     - sign-off (PASS)
     - +11.0
     - 0
     - +10.4 (FF)
     - 0
     - 0 (router)
     - 3,960
     - *Revision B ECO*
   * - Top revision B ECO rounds, trials 1 to 11 and the rounds of commit db1fa5b on
     - top
     - ECO round
     - -173.1 to -36.8
     - –
     - –
     - –
     - 0 to 1 (router)
     - –
     - *Revision B ECO*
   * - Top revision B ECO round and sign-off, commit 1e89854 (round) and a103561 (configuration)
     - top
     - sign-off, FAIL (routing: 3 corner spacings), drc unfinished
     - +18.0 (472 ps budgets)
     - 0
     - +3.5 (FF); flat +3.28 (FF)
     - 0
     - 0 (router), 3 (sign-off routing)
     - –
     - *Revision B ECO*
   * - Top revision B ECO round with the router's checker and sign-off, commit 6e20067 (round) and a186b0b (configuration)
     - top
     - sign-off (PASS)
     - +20.1 (472 ps budgets)
     - 0
     - +3.5 (FF)
     - 0
     - 0 (router, checker, sign-off routing and drc)
     - 1,527
     - *Revision B ECO*
   * - Release 1.0: both revisions of both levels from an empty build by one make signoff, commit ed56912
     - lane, top
     - sign-off (PASS at all four), every own check (PASS)
     - lane +11.0, top +38.9 (A) and +20.1 (B)
     - 0
     - lane +10.4, top +3.5 (FF); flat +3.29 (A) and +3.28 (B) at FF
     - 0
     - 0
     - 3,960 (lane), 1,502 (A) and 1,527 (B) (top)
     - *Release 1.0* in *Whole sign-off from an empty build*
   * - Release 1.1: top scan order along the tree, clock tree stage on release 1.0's placement, commit 14d3b33
     - top
     - clock tree
     - -0.1 (scan_out[16], functional mode)
     - -0.1
     - +11.9 (FF)
     - –
     - –
     - 1,373
     - ``psr_top_scan_order.rst``
   * - Release 1.1: lane with the one-hot AND-OR read-back, stopped at global route, commit ff3f03f
     - lane
     - global route
     - +15.1 (read-back +17.9)
     - 0
     - –
     - 0
     - –
     - –
     - ``psr_lane_readback.rst``
   * - Release 1.1: lane with the registered read-back select, sign-off before the ECO round, lane stages of commit 32b7eaa
     - lane
     - sign-off (FAIL, slack alone)
     - -8.2 (``u_range_table.hit[45]``)
     - -8.2
     - +8.4 (FF)
     - 0
     - 0 (router and sign-off drc)
     - 3,671
     - ``psr_lane_readback.rst``
   * - Release 1.1: lane ECO round of Vt swaps on the routed lane, in a scratch work folder, commit b7cdd3c
     - lane
     - ECO round
     - +16.5
     - 0
     - +6.8 (FF, the round's extraction)
     - –
     - 0 nets rerouted
     - 3,671
     - ``psr_lane_readback.rst``
   * - Release 1.1: why the lane routes slowly, probes on the routed lanes of release 1.0, the restitched trial and release 1.1 (lane stages of commit 32b7eaa)
     - lane
     - routed (read only)
     - –
     - –
     - –
     - –
     - –
     - –
     - ``psr_lane_route_time.rst``
   * - Release 1.1: lane sign-off after the ECO round, lane stages of commit 32b7eaa (working build)
     - lane
     - sign-off (PASS)
     - +16.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 3,671
     - *Release 1.1, the working build* in ``make_signoff.rst``
   * - Release 1.1: lane revision B, its round unchanged (working build)
     - lane
     - sign-off (OPEN, frozen and goals on tool rows)
     - +16.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 3,671
     - *Release 1.1, the working build* in ``make_signoff.rst``
   * - Release 1.1: top on the final lane views, commit fd3c55a
     - top
     - sign-off (FAIL, structure: an undriven input)
     - –
     - –
     - –
     - 0
     - –
     - –
     - ``psr_top_scan_order.rst``, *A defect of the step*
   * - Release 1.1: top again from the clock tree (commit f522f19), with lane 1's clock buffer on SLVT in its ECO round (commit 4594fb2)
     - top
     - sign-off (PASS); revision B round stopped
     - +101.6 (top), flat +16.5
     - 0
     - +7.0 (FF), flat +6.7 (FF)
     - 0
     - 0 (router and sign-off drc)
     - 1,433
     - *Release 1.1, the working build* in ``make_signoff.rst``
   * - Release 1.1: make signoff in the working build, commit e8bd7e6 (five ECO routing attempts), the lane from its ECO stage and the top from synthesis
     - both
     - sign-off: PASS psr_lane and psr_top (figures as before), OPEN psr_lane_revb (tool rows) and psr_top_revb (levels)
     - revision B top +20.2, flat +16.5
     - 0
     - revision B top +7.0 (FF), flat +6.7 (FF)
     - 0
     - 0 (router and sign-off drc)
     - 1,455 (revision B top)
     - *Third run* in ``make_signoff.rst``; ``psr_top_revb.rst``, *Release 1.1*
   * - Release 1.1: the release run, one make signoff from an empty build on a clone of afa2e02 (93b2696 from its second part, c56ce58 from its third), 8 h 39 min in three parts
     - both
     - every build stage of both levels and revisions, databases equal to the working build's; sign-off PASS psr_lane and psr_top, OPEN psr_lane_revb (tool rows) and psr_top_revb (levels), lock passing in each; every own check passes; runs/signoff.csv unchanged
     - revision B top +20.5 (its ECO round's end)
     - –
     - revision B top +7.0 (FF, its ECO round's end)
     - 0
     - 0 (router and sign-off drc)
     - –
     - *Release 1.1, the release run* in ``make_signoff.rst``
   * - Release 1.2: lane variants G4, G8, G16, G8n, G8s and a range table region, each from synthesis at 4 threads in a checkout of its own
     - lane
     - global placement (G4), clock tree (G8), global route (G16, G8n, G8s); detailed placement failed (region)
     - G8n +37.8 at global route, G16 +14.1
     - –
     - –
     - 0 (G16, G8n, G8s)
     - –
     - –
     - ``psr_lane_variants.rst``
   * - Release 1.2: lane rebuilt from synthesis on G8n, commit 952c4b0 (picture ``psr_lane_12_routed.png``)
     - lane
     - sign-off (FAIL: an instance and a net of one name in the netlist, fixed at a94c845; 20 checks passed)
     - +44.0
     - 0
     - +4.9 (FF)
     - 0
     - 0 (router and sign-off drc)
     - 3,664
     - ``psr_lane_12.rst``
   * - Release 1.2: trial ECO round with the lane's hold repair, on that lane's routed database
     - lane
     - ECO round (three routing attempts, clean)
     - +45.0
     - –
     - +8.3 (FF)
     - –
     - 0 (the round's checker)
     - –
     - ``psr_lane_12.rst``, *The hold repair in the lane's ECO round*
   * - Release 1.2: top trial build on the first rebuilt lane's views, commit 952c4b0's flow
     - top
     - ECO round and final database; revision B round stopped by its own check (an untouched net rewired; 1.93% added or moved)
     - +98.7 (top)
     - –
     - +1.6 (FF, its ECO round's end)
     - –
     - –
     - –
     - ``psr_top_12.rst``
   * - Translate stage's 17th-cycle mend: both levels from an empty ``build/``, two-round top ECO reading the constraints again, commit 4a18bd6 (pictures ``psr_lane_routed.png``, ``psr_top_routed.png``)
     - lane and top, both revisions
     - sign-off (SIGNOFF PASS psr_lane, psr_lane_revb, psr_top, psr_top_revb; every own check passed)
     - lane +44.0, top +157.6 (revision B +45.1)
     - 0
     - +6.7 (top, FF), flat +6.45 (FF)
     - 0
     - 0 (router and sign-off drc)
     - 3,665 (lane), 1,429 (top)
     - ``translate_force.rst``
   * - Release 1.2's release run from an empty ``build/`` with one command, commit 6d30c9f (3 h 30 min 15 s, exit 0)
     - lane and top, both revisions
     - sign-off (SIGNOFF PASS psr_lane, psr_lane_revb, psr_top, psr_top_revb; every own check passed)
     - lane +44.0, top +157.6 (revision B +45.1)
     - 0
     - +6.7 (top, FF), flat +6.45 (FF)
     - 0
     - 0 (router and sign-off drc)
     - 3,665 (lane), 1,429 (top)
     - ``make_signoff.rst``, *Release 1.2, the release run after the translate stage's mend*
