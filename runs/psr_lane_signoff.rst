Lane sign-off, first whole run
==============================

``make psr_lane-signoff`` ran ``signoff run signoff/psr_lane.toml -j 8`` on
the routed lane of ``runs/psr_lane_route.rst``: ``6_final.odb`` and
``6_final.gds`` from ``make psr_lane-final``, built by the flow of commit
0cb3bed on the RTL of commit 585bf65. The run took about 18 minutes, and its
report is in ``build/signoff/psr_lane``. The verdict was::

   SIGNOFF FAIL psr_lane (not signed off): 22 passed; failed: structure, power, ir, parasitics, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing, clocks, routing, DRC and LVS passed. The SRAM views are typical-only,
so the timing figures below are estimates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS / TT / FF, functional mode
     - +12.9 / +168.4 / +203.4 ps
   * - Hold slack at SS / TT / FF, functional mode
     - +29.2 / +18.3 / +10.4 ps
   * - Clock arrival (mean register latency) at SS / TT / FF
     - 232 / 170 / 135 ps
   * - Clock skew
     - 45 ps
   * - Port register skew
     - 15.9 ps
   * - Clock pin slew at TT
     - 29.3 ps
   * - Placed cells, cell area
     - 26,232, 3,903 um2
   * - Utilization
     - 56.7%
   * - Router violations, DRC markers beyond the stock ones
     - 0, 0 (18,224 stock markers)
   * - Signal wire length, vias
     - 239,571 um, 291,560

Failures
--------

``structure`` reported two constant outputs::

   2 constant outputs not listed under [[allow]] what = "constant_output": member_flags[5], member_flags[6]

The interface specification holds these two flags at 0 in the lane, since
the top decides them. They are now listed under ``[[allow]]`` with that
reason, and ``signoff run --only structure`` on the same netlist passed.

``electrical`` failed on ``scan_en`` in both modes at every corner::

   4391 pins over; worst decoded_count_minus_one[5]$_DFF_P_/SE 124.4 ns (at most 0.32)

The scan enable reaches every scan flop straight from its port. Port
buffering and ``repair_design`` pass over a net that case analysis holds, and
the functional SDC holds ``scan_en`` at 0. The repair after the tree now lifts
the case analysis for one ``repair_design``. On this run's tree database that
put 336 buffers on the net and left no slew violation.

``parasitics`` found 8 nets without parasitics, and ``power`` and ``ir``
stopped on the same cause::

   8 of 26731 loaded nets have no or partial parasitics (unrouted or open?): _04072_, _04148_, scan_out[0], scan_out[1], scan_out[2] and 3 more
   the parasitics do not fit the layout (instance scan_out_buffer_scan_out\[3\]:A not found)

The scan stitch named the four buffers that it puts before the scan output
ports after the port, brackets and all, and a SPEF reader takes those for a
bus below the top. The stitch now names them ``scan_out_buffer_0`` to
``scan_out_buffer_3``.

``record`` has no row for the lane in ``runs/signoff.csv``, which a run with
``--record`` writes once the lane passes.

Each of these but ``structure`` stands in ``signoff/pending`` until the lane
is rebuilt with both fixes, which takes the whole flow from the floorplan
(about 3 hours here, 2 h 15 min of it in detailed routing).

Hand-off views
--------------

``make psr_lane-views`` wrote the views for the top from the same database,
one OpenROAD session a corner, into ``build/psr_lane/views/base``:
``psr_lane.lef`` (abstract with the M6 power pins), ``psr_lane.v``,
``psr_lane.sdc``, and ``psr_lane_slow.lib``, ``psr_lane_typical.lib``,
``psr_lane_fast.lib`` with an SPEF each. The platform has one extraction rule
set, so the three SPEFs are alike. The views sessions warned about the same
four scan output buffers, whose nets therefore went into the Liberty views
without parasitics.

Not measured
------------

Power and static drop have no sign-off figure from this run. The flow's own
analysis of the routed lane read 1.42% of drop on VDD and 1.36% on VSS at
84 mW, fed over every M6 pin, against the lane's 0.8%, so the grid is likely
to need more than the two fixes above.
