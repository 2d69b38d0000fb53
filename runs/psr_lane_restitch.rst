Lane scan chains restitched along the clock tree
================================================

The lane's clock tree stage inserts 3,718 hold buffers, and 3,183 of them
sit on scan paths, ahead of 2,638 of the 4,339 scan inputs. The chains are
stitched after global placement, as four snakes of 5 um bands cut from west
to east, before the clock tree exists. We read those hold paths on the built
tree, found that clock skew between neighbors on different leaves causes
almost all of them, and tried a step that orders the chains by a walk of the
tree before the repair. It removes 3,015 of the scan-path buffers.

Every figure below comes from the clock tree stage on the base placement
(``3_place.odb`` of the signed-off lane), rebuilt with 4 threads in trial
variants beside the base variant. The rebuilt base gives a stage report
identical to the base build's ``4_cts_stage.rpt``. Timing is read at the fast
corner with the functional SDC, propagated clocks and placement parasitics,
clock wires on M5, as in the lane's own repair.

Scan hold on the base tree
--------------------------

For the reading, the tree was built again with the repair held back, and
the worst hold path into every SI pin was split into two parts:

* skew: the launch clock arrival less the capture clock arrival, plus the
  reconvergence credit,
* own margin: the launch flop's clock-to-QN and the wire, less the SI hold
  time and the 8 ps hold uncertainty.

The slack is their sum. The repair works to a 15 ps hold margin, so every
SI pin under 15 ps gets a buffer. A miss is called skew-driven when the own
margin alone reaches 15 ps. Most misses across leaves (2,061 of 2,624) go
between flops of two range entries, each of which has its own clock gate
and tree, so the snake crosses from one small tree to another at almost
every step. The worst go from the ungated tree into a gated one. Those two
share only the ``core_clk`` port, so there is no reconvergence credit::

   122.34 ^ clkbuf_leaf_62_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   122.69 ^ u_range_table.written[33]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   153.57 v u_range_table.written[33]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   153.68 v u_range_table.g_entry[33].base[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
   152.22 ^ clkbuf_3_3__f_u_range_table.g_entry[33].entry_clk/Y (BUFx12_ASAP7_75t_L)
   152.86 ^ u_range_table.g_entry[33].base[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.00   clock reconvergence pessimism
     4.83   library hold time
   -12.01   slack (VIOLATED)

Two neighbors on one leaf fare well, because the credit removes the
derate on the shared tree::

   124.83 ^ u_range_table.g_entry[34].last[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   153.91 v u_range_table.g_entry[34].last[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   144.44 ^ u_range_table.g_entry[34].last[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -18.86   clock reconvergence pessimism
    14.11   slack (MET)

.. list-table:: Scan inputs on the base tree before repair, fast corner
   :header-rows: 1

   * - Neighbors
     - SI pins
     - Skew (median, worst), ps
     - Own margin (median, worst), ps
     - Under 15 ps
     - Skew-driven
     - Own margin under 15 ps
     - Under 0 ps
   * - on one leaf
     - 1,068
     - -0.4, -1.6
     - 19.8, 14.9
     - 6
     - 4
     - 2
     - 0
   * - on different leaves
     - 3,267
     - -9.8, -30.2
     - 20.0, 14.5
     - 2,624
     - 2,621
     - 3
     - 256
   * - from a scan_in port
     - 4
     - 
     - 
     - 4
     - 
     - 
     - 4

The own margin is made of a clock-to-QN of 33.2 ps (27.9 to 64.7 ps), an SI
hold time of 5.1 ps and a wire of 0.1 ps, all medians at the fast corner,
less the 8 ps uncertainty. It clears the 15 ps margin on all but five pins,
so the scan flop needs no buffer against its own timing. The skew across
leaves does, at a median of -9.8 ps. Of the 3,267 neighbors on different leaves,
523 are on sibling leaves and 2,744 further apart in the tree. The 2,630
misses among flops would need 19,012 ps of added delay to reach 15 ps, and
19,011 ps of it is skew. The four port paths are the chain heads, which
count from the mean register arrival and are not changed by the order.

Restitch step
-------------

The step runs in the clock tree hook before the lane's repair, which then
runs unchanged. It walks the ``core_clk`` tree from the port, depth first,
through buffers and clock gates. At each net it takes the net's own flops
nearest first, then each branch whole, the branch with the nearest flop
first. The order is cut into four chains of 1,084 and 1,085 flops, each
chain goes to the free ``scan_in`` port nearest its first flop, and the old
stitch is removed with any buffer that fed only scan inputs. The scan ports,
the chain count and the lengths are those of the base. The lane has one
clock, so every chain stays in ``core_clk``. The step reports::

   scan_restitch: neighbors before, 1068 on one leaf, 523 on sibling leaves, 2744 further apart
   scan_restitch: neighbors after, 3858 on one leaf, 413 on sibling leaves, 64 further apart

The 477 steps across leaves are the fewest a walk of the 478 leaves can
have. On the restitched tree before repair, 144 SI pins are under 15 ps (10
on one leaf, 130 across leaves and the 4 chain heads), and all of the 140
among flops but one are skew-driven. The skew across leaves is -4.0 ps at
the median and -21.6 ps at the worst. The repair then found 291 hold
endpoints, against 2,784 on the base.

Results
-------

.. list-table:: Lane at the clock tree stage
   :header-rows: 1

   * - Figure
     - Base
     - Restitched
   * - Hold buffers
     - 3,718
     - 709
   * - Hold buffers on scan paths
     - 3,183
     - 168
   * - SI pins behind a hold buffer
     - 2,638
     - 149
   * - Hold buffers on data paths
     - 535
     - 541
   * - Placed cells, taps apart
     - 26,094
     - 23,088
   * - Cell area (um2)
     - 3,944
     - 3,725
   * - Hold buffer area (um2)
     - 271.0
     - 51.7
   * - Utilization
     - 56.8%
     - 55.8%
   * - Setup WNS at SS (ps)
     - +9.8
     - +10.1
   * - Hold WNS at SS / FF (ps)
     - +34.2 / +12.7
     - +36.8 / +12.7
   * - Shift mode hold WNS at FF (ps)
     - +15.0
     - +15.0
   * - Register skew at SS / FF (ps)
     - 26.9 / 16.0
     - 26.9 / 16.0
   * - Power at TT, ``scan_en`` quiet (mW)
     - 44.53
     - 44.50
   * - Power at TT, activity 0.1 on every net (mW)
     - 43.03
     - 42.82
   * - Half-perimeter wire (um)
     - 210,213
     - 211,999
   * - QN to SI hops before repair, sum / longest (um)
     - 8,856 / 19.0
     - 12,854 / 65.9

Cells, area, utilization, timing and skew come from the stage report, the
shift mode figure from a session with the shift SDC. The hold buffers were
traced to the pins they reach, and one is counted on a scan path when every
pin it reaches is an SI pin. Power is ``report_power`` with the typical
libraries on the same parasitics. The SRAMs take 35.8 mW of it, and the
logic 8.75 mW against 8.72 mW at quiet ``scan_en``. Left at its defaults,
``report_power`` gives ``scan_en`` an input activity although the
functional SDC holds it at 0, and then carries activity from flop to flop
along the chains. It reads 49.92 mW and 51.84 mW that way, and the chain
order alone moves the figure, so we set the activity of ``scan_en`` to 0.
No workload activity was read.

The price of the new order is wire. The longest hop is 65.9 um, between two
ungated leaves, and a range entry's gated tree changes branch across the
spine with hops of up to 62 um. A 25 um hop on one leaf raised the load of
``u_config.address[7]``, which starts the worst configuration read-back
path, from 8.6 to 11.9 fF, and its clock-to-QN from 109 to 127 ps at SS.
Setup before repair read -58.6 ps against -35.9 ps on the base, and the
repair closed it at +10.1 ps with 13 buffers and 103 resized cells. The
half-perimeter wire grows by 0.85%.

With the step, the price of a scan flop is 0.04 hold buffers and
0.003 um2, against 0.73 buffers and 0.053 um2 on the base.

Our scan shift simulation passes on the restitched database, with 4 of 4
chains shifting 2,233 bits through. The floorplan check passes on it, with
chains of 1,084, 1,085, 1,085 and 1,085 flops, each in its clock domain.

Verdict
-------

At the clock tree the step is worth adopting. It removes 3,009 of the
3,718 hold buffers, 11.5% of the lane's cells and 5.6% of its cell area,
while setup, hold and power stay where they were. It must run after the
tree is built, before the repair, and the integration notes then say that
the chains are ordered along the clock tree rather than by placement. The
routed trial below keeps the saving but misses setup by 24.5 ps at SS on
the configuration read-back path, so the step is not taken into the flow
until that path closes after routing.

Not checked
-----------

At the clock tree stage the restitched lane was not routed, extracted or
signed off; the routed trial below covers its route, DRC and sign-off, but
the top's flat timing on it and the revision B script on its routed
database are not known. The remaining 130 skew-driven
misses across leaves could be cut further by taking sibling leaves in
falling clock arrival, which was not tried.

Routed trial
------------

We carried the restitched clock tree stage on through global route,
detailed route, fill, the final database, GDS and the hand-off views, with
the lane's own stage settings and the commands of the backend rules, in a
trial variant beside the base with 4 threads. The tree stage came out
bit-identical to the one above. The lane's sign-off then ran on the result,
with a copy of the lane's configuration whose database and GDS point at the
trial (the synthesized netlist is the base's, since synthesis is shared).
The copy keeps the name ``psr_lane``, so the record check compares the trial
with the lane's recorded figures.

The saving holds through routing. After the repair that follows global
routing, the trial has 789 hold buffers against 3,888, and 3,092 fewer cells.
The router ends at no markers, and DRC, LVS, equivalence, gate-level
simulation, power and IR drop all pass. Setup at the slow corner does not::

   FAIL  slack        35 of 36 items passed, 568 s
           fail setup/func/SS: -0.024481 ns (at least 0), u_config.address[1]$_DFF_P_/QN to u_config.cfg_rsp_data[35]$_DFF_P_/D; 19 of 9617 endpoints miss, by 0.2089 ns in all
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 3734.5, recorded as 3960.3 (within 79.2)
           fail setup_slack_ns: -0.024481, recorded as 0.01103 (within 0.0189)
   SIGNOFF FAIL psr_lane (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The cell area item of the record is the intended change and would be
recorded again on adoption. The slack item is a real miss.

Setup miss
----------

All 19 misses end at ``u_config.cfg_rsp_data``, the configuration read-back
register, and start at ``u_config.address``. This path had the least margin
at every stage in both variants. The repair after global routing left the
trial at +10.4 ps on global route parasitics (the base at +7.0 ps). On
extraction the base gained 4 ps and the trial lost 35 ps. The loss is
in the wire of two address decode nets. ``net4355``, driven by
``place4356`` with 34 loads, reaches ``_33753_/B`` at the end of a branch of
2.8 kohm in 72 segments, against 0.54 kohm in 13 segments on the base::

   base   46.2   60.5   36.4  390.0 ^ place4356/Y (BUFx10_ASAP7_75t_SL)
                 72.6   14.1  404.1 ^ _33753_/B (NOR3x1_ASAP7_75t_SL)
   trial  41.6   35.9   23.5  385.4 ^ place4356/Y (BUFx12f_ASAP7_75t_SL)
                164.0   54.0  439.4 ^ _33753_/B (NOR3x1_ASAP7_75t_SL)

The net of ``place4274`` (55 loads) does the same to ``_23717_/A1`` and
``_23794_/A1``, with 57.9 ps of wire against 26.3 ps. Of the 19 missing
endpoints, 18 have a failing path through ``net4355`` and the other
(``cfg_rsp_data[22]``, -4.4 ps) goes through ``place4274``. Placement is
shared, so the sinks stand where they stood on the base and the resized
driver within 0.2 um, and ``net4355`` has 88 um of wire against 98 um. The router built a different
tree, not a longer one. Neither net carries a scan signal, so the restitch
reaches them only through the changed netlist and congestion (M2 at 28.0%
of global route capacity against 27.1%). We did not route the trial a
second time, so we cannot say how often a route lands this way. The base
passes this path by only 11.0 ps, so a route of the base could miss it in
the same way.

.. list-table:: Routed lane, base against the restitched trial
   :header-rows: 1

   * - Figure
     - Base (signed off)
     - Restitched trial
   * - Hold buffers after the tree / after global route
     - 3,718 / 3,888
     - 709 / 789
   * - Repair after global route: buffers, resized cells, hold buffers
     - 17, 166, 170
     - 22, 100, 80
   * - Placed cells, taps apart
     - 26,282
     - 23,190
   * - Cell area (um2), utilization
     - 3,960.3, 56.9%
     - 3,734.5, 55.9%
   * - Global route usage M2 / M3 / M4, overflow
     - 27.1% / 28.8% / 25.8%, 0
     - 28.0% / 28.2% / 26.5%, 0
   * - Router markers, first pass / end
     - 9,610 / 0
     - 10,131 / 0
   * - Signal wire (um), vias
     - 241,470, 289,343
     - 243,785, 279,671
   * - Setup slack SS / TT / FF (ps)
     - +11.0 / +139.4 / +175.8
     - -24.5 / +150.9 / +187.0
   * - Hold slack SS / TT / FF (ps)
     - +33.5 / +19.0 / +10.4
     - +37.5 / +22.4 / +12.6
   * - Shift mode setup at SS, hold at FF (ps)
     - +7,756.7, +10.4
     - +7,663.8, +12.6
   * - Clock insertion at SS (mean), skew, port register skew (ps)
     - 223.6, 30.1, 14.9
     - 223.6, 31.4, 17.5
   * - Clock slew (ps)
     - 24.9
     - 27.7
   * - DRC beyond the stock markers (51 of 253 windows), stock markers
     - 0, 29,913
     - 0, 30,074
   * - Power (workload, TT), static drop
     - 78.48 mW, 0.21%
     - 78.42 mW, 0.21%
   * - Scan shift simulation
     - 4 of 4 chains
     - 4 of 4 chains, 2,233 bits through
   * - Sign-off
     - PASS, 28 passed
     - FAIL, 27 passed

Slack, clock, DRC, power and drop figures come from the two sign-off runs,
the base's on the database of *Lane sign-off, second whole run*. The
extracted stage report after routing reads the same setup miss (-24.5 ps
slow, +190.7 ps fast, TNS -208.9 ps) and hold of +32.5 ps slow and +9.4 ps
fast.

Run times
---------

The machine was shared, with a load of 13 to 20 on its 15 cores during the
detailed route. The base ran with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Trial
   * - Clock tree and repair
     - 3 min 14 s
     - 3 min 57 s
   * - Global route and repair
     - 8 min 39 s
     - 8 min 36 s
   * - Detailed route (CPU time)
     - 1 h 44 min (12.6 h)
     - 3 h 39 min (13.9 h)
   * - Fill cells, final database and report, GDS
     - 4 min 18 s
     - 5 min 8 s
   * - Views, three corners
     -
     - 3 min 35 s
   * - Sign-off
     -
     - 37 min
   * - Scan shift simulation
     -
     - 3 min 48 s

Commands
--------

``WORK`` is a scratch work folder, and ``HOOK`` is the trial's clock tree
hook, which runs the restitch step and then ``flow/psr_lane/cts_repair.tcl``.
From the checkout's root, with the base's ``3_place.odb`` and
``3_place.sdc`` copied into the trial's results::

   orfs="taskset -c 8-11 make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/psr_lane/config.mk \
     WORK_HOME=$WORK FLOW_HOME=$FLOW_HOME NUM_CORES=4 FLOW_VARIANT=restitch \
     POST_CTS_TCL=$HOOK"
   $orfs DONT_USE_CELLS="$DONT_USE_CELLS" clean_cts do-cts
   $orfs DONT_USE_CELLS="$DONT_USE_CELLS" run RUN_SCRIPT=flow/lib/report_stage.tcl \
     RUN_LOG_NAME_STEM=4_cts_report STAGE_DATABASE=4_cts.odb STAGE_PARASITICS=placement
   $orfs DONT_USE_CELLS="$DONT_USE_CELLS" clean_route do-route
   $orfs DONT_USE_CELLS="$DONT_USE_CELLS" run RUN_SCRIPT=flow/lib/report_stage.tcl \
     RUN_LOG_NAME_STEM=5_route_report STAGE_DATABASE=5_route.odb STAGE_PARASITICS=extracted
   $orfs DONT_USE_CELLS="$DONT_USE_CELLS" do-finish do-gds
   $orfs DONT_USE_CELLS="$DONT_USE_CELLS" run RUN_SCRIPT=flow/lib/write_views.tcl \
     RUN_LOG_NAME_STEM=6_views_slow VIEW_CORNER=slow VIEWS_DIR=$WORK/views/restitch
   # the same for typical and fast
   signoff run $CONFIG -j 4 --out $OUT
   scripts/scan_shift/run.sh psr_lane $WORK/results/asap7/psr_lane/restitch/6_final.odb $SCAN

``DONT_USE_CELLS`` is the Makefile's list, and ``CONFIG`` is the copy of
``signoff/psr_lane.toml`` described above. The sign-off ran without
``--record``.

Not run
-------

The top was not built on the trial's views, so the top's flat timing and
its sign-off with the restitched lane are not known. The revision B script
was not run on the routed trial. The floorplan check and the four-state and
Vt checks were not run on the routed trial (the floorplan check passed on
the tree stage above). No repair after detailed routing, no change to the
decode nets and no second route of the trial were tried, so the setup miss
stands as found. As for the base, the DRC deck ran on 51 of the 253
windows, and equivalence compared the netlists with ``scan_en`` at 0.
