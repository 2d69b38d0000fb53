Lane routing
============

The lane was routed by ``make psr_lane-route`` from the clock tree database
of ``runs/psr_lane_cts.rst`` (commit 0cb3bed's flow, RTL of commit 585bf65),
with 8 threads. Signals use M2 to M6 and the clock M4 to M6. The stock
global route step repairs the design and timing again on global route
parasitics, then repairs antennas (the platform has no antenna rules and no
diode cell). Filler cells close every row.

Global route
------------

Global routing converged with no overflow on any layer, at 19.4% of the
derated resources::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              392136         95374           24.32%             0 /  0 /  0
   M3              507460        129928           25.60%             0 /  0 /  0
   M4              393942         95349           24.20%             0 /  0 /  0
   M5              466327         29861            6.40%             0 /  0 /  0
   M6              379420         64640           17.04%             0 /  0 /  0
   Total          2139285        415152           19.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 286065 um

The repair on global route parasitics resized 208 cells, added 20 buffers and
195 hold buffers, and ended at +8.6 ps setup and +15.0 ps hold::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 195 hold buffers.

The warning only says that the last 1.4 ps of the 10 ps setup margin were
not found.

Detailed route
--------------

The detailed router started from 11,243 markers, most of them end-of-line
keep-outs and shorts on M2, where the signal tracks run between the M2
rails. It ended clean after seven passes::

   [INFO DRT-0199]   Number of violations = 11243.
   [INFO DRT-0199]   Number of violations = 1629.
   [INFO DRT-0199]   Number of violations = 1169.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The step took 2 h 15 min (635% CPU, 13.9 GB peak). The first two passes took
26 and 31 minutes, and two antenna checks about 12 minutes each, since the
repair after the router runs whether or not the platform has rules.

Results
-------

The routed figures come from ``5_route_stage.rpt`` (``flow/lib/report_stage.tcl``),
on parasitics extracted by OpenRCX, the same SPEF read at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimate)
     - Routed (extracted)
   * - Placed cells (taps and fillers apart)
     - 26,016
     - 26,232
   * - Cell area (um2)
     - 3,885
     - 3,903
   * - Utilization
     - 56.6%
     - 56.7%
   * - Setup WNS / TNS at SS (ps)
     - +9.8 / 0
     - +12.9 / 0
   * - Hold WNS at SS / FF (ps)
     - +33.1 / +12.7
     - +24.7 / +7.1
   * - Register arrival at SS, min / mean / max (ps)
     - 227 / 250 / 271
     - 211 / 232 / 256
   * - Register skew at SS / FF (ps)
     - 44 / 26
     - 45 / 25
   * - SRAM clock arrival at SS (ps)
     - 204 to 224
     - 179 to 199
   * - Worst port register from the mean, SS / FF (ps)
     - 17 / 12
     - 16 / 11
   * - Global route overflow
     - 
     - 0
   * - Detailed route markers
     - 
     - 0
   * - Signal wire length (um), vias
     - 
     - 239,570, 291,560

The worst setup path at SS is the configuration read-back into
``u_config.cfg_rsp_data[26]`` (+12.9 ps). Hold at FF keeps 7.1 ps, of which
5 ps is meant for flat timing at the top.

What this run missed
--------------------

``scan_en`` reaches all 4,391 scan flops straight from its port, with no
buffer. The placement flow buffers ports and repairs slew, but both leave a
net alone while case analysis holds it, and the functional SDC holds
``scan_en`` at 0. The global route report counted 4,391 slew violators. A
trial on this run's clock tree database read 37.7 ns of slew at the SE pins
against the 320 ps limit, and a ``repair_design`` with the case analysis
lifted put 336 buffers on the net and left no slew, capacitance or fanout
violation, with setup at +9.8 ps and hold at +12.7 ps. That repair is now
part of the repair after the tree, and the next full run will carry it.
