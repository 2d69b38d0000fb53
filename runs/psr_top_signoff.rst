Top sign-off, first whole run
=============================

``signoff run signoff/psr_top.toml -j 8`` ran on the top of *Top routing*:
``6_final.odb`` and ``6_final.gds`` from ``LANE_SOURCE=routed make
psr_top-final``, built by the flow of commit 2342a12 on the RTL of commit
585bf65, with the lanes by the hand-off views and GDS of the lane's passing
run (*Lane sign-off, second whole run*). The report is in
``build/signoff/psr_top``. The neighbor SRAMs' views are typical-only, so
every timing figure that touches them is an estimate.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, rtl, parasitics, corners,
       crossings, constrained, exceptions, sdc, grid, bench, placement,
       power, coverage, macros, gatesim, lvs, ir, routing, mutants
     - pass
   * - electrical
     - fail: 28 pins over the 320 ps slew limit at SS in both modes
   * - slack
     - fail: one hold miss of 2.4 ps at FF in both modes
   * - clocks
     - fail: 9 of 1,787 clock pins over the 60 ps slew limit at TT
   * - antenna, rebuilt, frozen
     - not applicable
   * - drc, levels, goals
     - pass (drc: every marker in a rule class that a stock block also has)
   * - record
     - error: ``runs/signoff.csv`` has no row for psr_top

The run's last line::

   SIGNOFF FAIL psr_top (not signed off): 26 passed; failed: slack, clocks, electrical, record

Failures
--------

``electrical`` found the extracted slew over the limit on 28 pins, among
them flops of the broadcast stages ``u_cfg_stage1`` to ``u_cfg_stage3`` and
of ``u_translate1``::

   fail slew/func/SS: 28 pins over; worst _5549_/Y 0.3955 ns (at most 0.32), place3447/A 0.3946 ns (at most 0.32)

The repair after global routing buffered the 22 nets that its own estimate
found over the limit, and these came out slower on extracted wires. The
flow repairs with no slew margin, and we have not rerun it. The next run should give the repairs a
margin (``SLEW_MARGIN``), or this database an ECO round of ``repair_design``
on the sign-off parasitics (``signoff help closing``, ECOs).

``slack`` found one hold miss, a scan input in functional mode at FF, the
same endpoint and figure as the flow's own routed report::

   fail hold/func/FF: -0.002408 ns (at least 0), u_cfg_stage2.neighbor_valid$_SDFF_PN0_/QN to u_cfg_stage2.command_valid$_SDFF_PN0_/SI; 1 of 4262 endpoints miss, by 0.002408 ns in all

The repair after global routing aimed at 10 ps of hold margin on its own
estimate, and this path came out 2.4 ps short on extracted wires. A larger
margin in the next run, or one delay buffer before the SI pin in an ECO,
mends it.

``clocks`` found nine register clock pins over the 60 ps slew limit at TT::

   fail slew/func/TT: 64.992 ps (at most 60), u_cfg_stage1.command_data[37]$_DFF_P_/CLK; 9 of 1787 pins over

The worst is a flop of ``u_cfg_stage1``'s command register, behind its
clock gate. We have not traced the nine pins to their leaf buffers yet. In
our trial trees the builder's leaves under that gate had the longest wires
of all the gated trees (76 um on average against 15 to 39 um), so smaller
leaf clusters under the gates (``-sink_clustering_max_diameter``) or a
larger leaf buffer are the likely fix.

Figures
-------

Worst slack read from the check's own reports (``timing/MODE/CORNER``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +45.3 / +219.4 / +274.6
     - +19.8 / +7.0 / -2.4
   * - shift
     - +417.3 / +577.1 / +664.0
     - +19.8 / +7.0 / -2.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top registers' clock arrival at SS, min / mean / max (flow's report)
     - 491.9 / 506.2 / 528.6 ps
   * - Lane registers at SS, estimated from ``u_lane1``'s pin (306.6 ps) and
       the lane's 179.9 / 194.0 / 210.4 ps of its own
     - 486.5 / 500.6 / 517.0 ps
   * - Placed cells, cell area, utilization (flow's report)
     - 9,566, 1,413 um2, 65.9%
   * - Router markers, global route overflow
     - 0, 0
   * - LVS
     - pass, with the lanes traced to their pins
   * - Static drop at the bumps' feed points, VDD / VSS
     - 1.40% / 1.43% (9.8 / 10.0 mV), against the top's 2.2%

The flat figure across both levels, from ``u_lane1``'s earliest register to
the latest top register, is 42 ps at SS and the latest arrival 529 ps,
inside the 100 ps and 595 ps of the specification. This is an estimate
from one lane pin. The flat timing run across both netlists measures it.

What is not done
----------------

The drc check cut the top's GDS into 304 windows and passed: every marker
falls in a rule class that a stock block also has, among them the via rules
``V7.M8.AUX.2`` and ``V6.M7.AUX.2`` on the vias of the M7 and M8 straps,
which the lane's layers never reach. The levels check passed on the lane's
passing run.

None of the three failures above has a fix in a rerun yet, and the ECO
stage on the routed database is not written. For the next run the flow now repairs hold
to 15 ps and keeps a 25% slew margin in the repair after global routing
(``flow/psr_top/cts.mk``, ``flow/psr_top/route.mk``). Neither has run yet,
and the clock slew at TT has no fix in the flow. Revision B is not
started. Flat timing across both levels is run separately from
``build/signoff/psr_top``.
