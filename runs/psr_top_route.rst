Top routing
===========

The top was routed by ``make psr_top-final`` with ``LANE_SOURCE=routed`` and
8 threads, from the clock tree database of *Top clock tree* (section On the
lane's routed views). Signals use M2 to M7 and nothing above, and M8 and M9
carry only the grid's mesh and the bumps. Over the lanes only M7 is open to
the top's signals, since the lanes' abstracts block M1 to M6. The platform
has no antenna rules and no diode cell, so both antenna repair loops are
skipped, and the router's own antenna check still runs at the end.

Global route
------------

Global routing converged with no overflow on any layer, at 4.7% of the
derated resources::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1189178        126150           10.61%             0 /  0 /  0
   M3             1607468         51273            3.19%             0 /  0 /  0
   M4             1503059        108345            7.21%             0 /  0 /  0
   M5             1393067         12585            0.90%             0 /  0 /  0
   M6              845107         45482            5.38%             0 /  0 /  0
   M7              857226           186            0.02%             0 /  0 /  0
   Total          7395105        344021            4.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 213682 um

The repair on global route parasitics found no setup violation, put 38
buffers on 22 nets for slew, and 140 hold buffers on 139 endpoints, which
started at -6.6 ps::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 139 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 140 hold buffers.

Detailed route
--------------

The detailed router started from 3,482 markers, most of them end-of-line
keep-outs and rechecks on M2 to M4, and ended clean after four passes::

   [INFO DRT-0199]   Number of violations = 3482.
   [INFO DRT-0199]   Number of violations = 273.
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The step took 51 min 20 s (701% CPU, 13.4 GB peak), of which the first two
passes took 18 and 26 minutes. A trial route of the same flow on 4 threads,
on the top placed against the lane's placed database, needed 41 minutes for
the first pass alone, so we routed this run once the lane's routing had
freed the machine's other cores.

Results
-------

The routed figures come from ``5_route_stage.rpt`` (``flow/lib/report_stage.tcl``),
on parasitics extracted by OpenRCX, the same SPEF read at both corners. The
lanes' arcs come from their routed hand-off views.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimate)
     - Routed (extracted)
   * - Placed cells (taps and fillers apart)
     - 9,388
     - 9,566
   * - Cell area (um2)
     - 1,395
     - 1,413
   * - Utilization
     - 65.9%
     - 65.9%
   * - Setup WNS / TNS at SS (ps)
     - +32.8 / 0
     - +45.3 / 0
   * - Hold WNS at SS / FF (ps)
     - +27.3 / +8.8
     - +19.8 / -2.4
   * - Top registers at SS, min / mean / max (ps)
     - 526.8 / 542.1 / 565.8
     - 491.9 / 506.2 / 528.6
   * - Top registers at FF, min / mean / max (ps)
     - 322.6 / 331.6 / 357.1
     - 304.8 / 315.3 / 332.6
   * - Global route overflow
     - 
     - 0
   * - Detailed route markers
     - 
     - 0
   * - Signal wire length (um), vias
     - 
     - 196,014, 93,787

The clock came out about 36 ps earlier at SS than the placement estimate
with clock wires on M5, for the top's registers and for the lane pin that
the report names (``u_lane1/core_clk`` at 306.6 ps, against 342.8 ps), so
the balance between the levels holds. The one hold miss is
a scan input in functional mode at FF::

   u_cfg_stage2.command_valid$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  353.18  350.77   -2.41 (VIOLATED)

Final database and GDS
----------------------

``make psr_top-final`` then wrote ``6_final.odb`` and merged the GDS with
the lane's own ``6_final.gds``. The kit ships no layout for the fakeram
SRAMs, and the merge leaves them empty cells, as the platform allows::

   [WARNING] LEF Cell 'fakeram7_256x32' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

The final report's drop analysis ran once M8 and M9 had their resistance
(``flow/psr_top/final_layers.tcl``). It feeds the grid over all its top
straps, so it shows little, and the sign-off ir check with the bumps
decides the drop::

   Worstcase IR drop: 1.53e-03 V
   Percentage drop  : 0.24 %

The whole ``make psr_top-final`` from global routing on took 64 min 34 s.

.. image:: psr_top_routed.png

The picture was made by ``make psr_top-routed-image`` from this run's
database.
