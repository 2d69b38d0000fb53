Lane sign-off, second whole run
===============================

The lane was rebuilt from its floorplan with three changes since the first
run (*Lane sign-off, first whole run*), on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Reason
   * - ``scan_en`` buffered by one ``repair_design`` after the tree
     - 0cb3bed
     - ``electrical``: 124.4 ns of slew on 4,391 scan enable pins
   * - Scan output buffers named ``scan_out_buffer_0`` to ``_3``
     - 0ea097a
     - ``parasitics``: the SPEF reader took the bracketed names for a bus
   * - M5 and M6 straps at 2.7 um instead of 5.4 um
     - 9359310
     - the flow's own drop analysis read 1.42% against the lane's 0.8%
   * - Global routing keeps M2 at 0.45 and M3 at 0.35 of capacity free
     - 9359310
     - the first detailed routing left 11,243 markers in its first pass,
       62% of them on M2

Grid
----

Before changing the grid we rebuilt only the grid on the first run's routed
database and ran the flow's drop analysis at the default activity
(``build/psr_lane/irexp``, a scratch script). The worst point was the same
filler row at (153.3, 50.5) um in every trial, beside the densest logic, so
the drop was local to the strap pitch rather than to one missing strap.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst drop
     - VSS worst drop
   * - M5 and M6 at 5.4 um (as built)
     - 8.06 mV, 1.15%
     - 7.71 mV, 1.10%
   * - M5 at 2.7 um
     - 5.60 mV, 0.80%
     - 5.05 mV, 0.72%
   * - M6 at 2.7 um
     - 5.24 mV, 0.75%
     - 5.35 mV, 0.76%
   * - M5 and M6 at 2.7 um (taken)
     - 3.74 mV, 0.53%
     - 3.37 mV, 0.48%

The M5 straps now take 12% of M5's tracks and the M6 straps 25% of M6's.
Global routing still had no overflow.

Flow
----

``make psr_lane-views NUM_CORES=8`` rebuilt floorplan to views in 134 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - First run
     - This run
   * - Placed cells
     - 21,046
     - 21,046
   * - After the tree: setup / hold FF (ps)
     - +9.8 / +12.7
     - +9.8 / +12.7
   * - Hold buffers
     - 3,966
     - 3,718
   * - Buffers on ``scan_en``
     - 0
     - 339
   * - Global route usage, M2 / M3
     - 24.3% / 25.6%
     - 27.1% / 28.8% of a smaller capacity
   * - Detailed route, first pass markers
     - 11,243
     - 9,610
   * - Detailed route time
     - 2 h 15 min
     - 1 h 44 min
   * - Router markers at the end
     - 0
     - 0

The router's first pass::

   [INFO DRT-0199]   Number of violations = 9610.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Recheck              6   1337      0    920      0    328      0     73      0     12
   Short                0    650     15    215      9    230      8     34      1     17
   eolKeepOut           0   2832      0    349      0    300      0     24      0      0

and global routing::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              281409         76129           27.05%             0 /  0 /  0
   M3              405704        116782           28.79%             0 /  0 /  0
   M4              384732         99296           25.81%             0 /  0 /  0
   M5              432271         47284           10.94%             0 /  0 /  0
   M6              331696         81176           24.47%             0 /  0 /  0

Sign-off
--------

The first run of ``signoff run signoff/psr_lane.toml -j 8 --record`` passed
every check but failed on the five rows of ``signoff/pending``, under which
nothing failed any more, and wrote the lane's row of ``runs/signoff.csv``.
With the rows removed, the whole run passed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF
     - +11.0 / +139.4 / +175.8 ps
   * - Hold slack, SS / TT / FF
     - +33.5 / +19.0 / +10.4 ps
   * - Clock insertion (mean) SS / TT / FF, skew
     - 224 / 164 / 130 ps, 30 ps
   * - Clock slew
     - 24.9 ps
   * - Port register skew
     - 14.9 ps
   * - Power (workload, TT)
     - 78.5 mW, of which 71.9 mW in the twelve SRAMs
   * - Static drop
     - 0.21% (1.44 mV) against 0.8%
   * - Placed cells, utilization
     - 26,282, 56.9%
   * - Signal wire, vias
     - 241,470 um, 289,343
   * - DRC beyond the stock markers, router markers
     - 0, 0

The drop that sign-off reads at the workload's power (0.21%) is well under
the flow's own figure for the same database at its default activity (0.90%
VDD, 1.08% VSS in ``6_report.log``). The flow analyses every cell at a
toggle rate of its own choosing.

The worst setup path at SS runs from the configuration agent's address
register to its response register, both behind clock gates::

   u_config.address[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   0.2505
   ... 21 cells, SLVT ...
   u_config.cfg_rsp_data[49]$_SDFF_PN0_/D                  1.1018   data arrival time
                                                           1.1128   data required time
   slack 11.0 ps

The hand-off views for the top were written from this database, one session
a corner, into ``build/psr_lane/views/base``.

The routed lane is in ``runs/psr_lane_routed.png``.
