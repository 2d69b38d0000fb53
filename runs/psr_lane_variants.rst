Range table locality: lane variants at global placement and global route
=========================================================================

Release 1.1's read-back spread each range entry's registers at global
placement (``runs/psr_lane_route_time.rst``: a mean entry half-perimeter of
113.6 um against release 1.0's 77.9 um), and with them the entries' scan
tours and gated clock trees. Release 1.2 brings the entries back together. The
candidates were built from synthesis through global route, each in its own
checkout and build folder, side by side at 4 threads, and read with the same
probes. Release 1.1's lane (the working build's lane stages, from the same
RTL and flow as commit 8ad47d6) is the base row; its figures were read from
its databases and logs with the same probes, not rebuilt.

How the figures were read
-------------------------

Each variant ran ``scripts/probes/lane_variant.sh`` on a checkout of its own
(synthesis to the clock tree through ``make psr_lane-cts NUM_CORES=4``, then
the platform flow's global route at 4 threads).

- Entry half-perimeter: ``scripts/probes/entry_spread.py`` on
  ``3_3_place_gp.odb`` (after global placement), the box around each
  entry's 75 registers.
- Margins at SS: ``scripts/probes/range_margins.tcl`` on ``3_place.odb``
  (placement parasitics, ideal clock) and on ``5_1_grt.odb`` routed globally
  again with the lane's layer settings (global route parasitics, built
  tree). *Read-back* is the worst path through the registered entry select to
  ``u_config.cfg_rsp_data``, *compare* the worst path into the range table's
  hit and overflow registers.
- Global route wire and overflow, and the clock tree stage's mean sink wire
  over the 48 entries' gated trees (``CTS-0101``):
  ``scripts/probes/lane_variant_table.py`` on the stage logs.
- Cells: core cells in the database; cell area: synthesis (``synth_stat.txt``).
- Hold buffers: ``RSZ-0032`` in the clock tree stage's log.

The variants
------------

*G4*, *G8*, *G16*: the read-back's one-hot mux runs through groups of 4, 8 or
16 neighbouring entries, each group a module kept through synthesis
(``keep_hierarchy``), and the group words are ORed at the response. The
group's inputs are the entries' words as they are (true polarity).

*G8n*: as G8, but the group takes the words and selects inverted. The
library's scan flops give only an inverted output. A kept module's true input
costs an inverter on every word bit at its edge, where synthesis cannot fold
it into the gates inside: G8 had 3,662 ``INVx1`` after placement against
1,297 in the base.

*G8s*: as G8n, and the priority select's one-hot mux (algorithm and offset of
the first hit) runs through the same groups.

*Region*: release 1.1's RTL with the range table kept as a level of its own in
synthesis, and a placement region for all its cells under the lookup pins,
behind the request flops, sized from the table's cells at the lane's
utilization (``scripts/probes/lane_range_region.tcl``, run before global
placement).

.. list-table:: Lane variants, SS (release 1.2 targets: half-perimeter at most 85 um, compare at least +10.9 ps and read-back more than +35 ps at global route, lane cells at most 22,500, hold buffers at most 650)
   :header-rows: 1

   * - Variant
     - Entry half-perimeter, mean (min to max), um
     - Placement: read-back, compare (ps)
     - Global route: read-back, compare (ps)
     - Global route wire (um), overflow
     - Entry trees' sink wire, mean (min to max), um
     - Cells: synthesis, placed, global route
     - Cell area, synthesis (um2)
     - Hold buffers at the clock tree
   * - Base (release 1.1)
     - 113.6 (93.4 to 140.6)
     - +106.0, +60.9
     - +45.9, +10.8
     - 325,169, 0
     - 44.7 (34.9 to 57.4)
     - 20,044, 20,089, 22,040
     - 11,256
     - 566
   * - G4
     - 101.3 (74.3 to 120.8)
     - –
     - –
     - –
     - –
     - 20,793, –, –
     - 11,141
     - –
   * - G8
     - 82.6 (57.3 to 107.5)
     - +106.5, +125.4
     - –
     - –
     - –
     - 20,830, 22,589, –
     - 11,141
     - –
   * - G16
     - 86.6 (60.6 to 117.2)
     - +68.9, +80.8
     - +14.1, +48.3
     - 291,838, 0
     - 30.7 (21.1 to 39.7)
     - 22,373, 22,333, 24,430
     - 11,333
     - 743
   * - **G8n (chosen)**
     - **84.2 (58.6 to 104.6)**
     - **+95.9, +50.0**
     - **+54.2, +38.6**
     - **285,356, 0**
     - **30.6 (21.4 to 44.0)**
     - **20,183, 20,160, 22,209**
     - **11,312**
     - **681**
   * - G8s
     - 90.3 (56.1 to 121.9)
     - –
     - –
     - 289,785, 0
     - 33.4 (21.6 to 46.9)
     - 20,207, –, –
     - 11,324
     - 706
   * - Region
     - –
     - –
     - –
     - –
     - –
     - 20,840, –, –
     - 11,326
     - –

A dash means the variant stopped before the figure or its probe was not run.
G4 was stopped after global placement (its spread misses the target), and G8
in its clock tree stage (its cells miss the target at placement). G8s ran
through global route, but its margins were not read, since its spread
already misses the target.

The tool's own lines, G8n at global route::

   [INFO GRT-0018] Total wirelength: 285356 um
   MARGIN 5_1_grt readback slack 54.2 ps: u_range_table.read_select[18]$_DFF_P_/QN -> u_config.cfg_rsp_data[49]$_SDFF_PN0_/D
   MARGIN 5_1_grt compare slack 38.6 ps: request_label[5]$_DFF_P_/QN -> u_range_table.hit[18]$_DFF_P_/D
   MARGIN 5_1_grt lane slack 37.8 ps: core_rst_n -> u_range_table.written[1]$_SDFF_PN0_/D
   MARGIN 5_1_grt core cells 22209

and the base, read the same way::

   [INFO GRT-0018] Total wirelength: 325169 um
   MARGIN 5_1_grt readback slack 45.9 ps: u_range_table.read_select[46]$_DFF_P_/QN -> u_config.cfg_rsp_data[49]$_SDFF_PN0_/D
   MARGIN 5_1_grt compare slack 10.8 ps: request_label[2]$_DFF_P_/QN -> u_range_table.hit[45]$_DFF_P_/D
   MARGIN 5_1_grt core cells 22040

The region variant's hook and detailed placement::

   range_region: 14867 cells, 2681 um2 of 3391 um2 placed cells, utilization 0.283, region 101.3 x 93.4 um at (41.1 2.2)
   [INFO GPL-1016] Region 'range_table' placement finished at iteration 1232
   [INFO DPL-0034] Detailed placement failed on the following 131 instances:
   [ERROR DPL-0036] Detailed placement failed.

What the variants show
----------------------

- Grouping is what brings the entries together: 113.6 um flat, 101.3 um in
  groups of 4, 82.6 to 86.6 um in groups of 8 or 16. With the groups kept,
  the first levels of all 53 bits' OR trees take the same neighbours, so the
  placer no longer pulls each entry toward 53 different partners.
- True-polarity groups cost about 2,400 inverters at the kept module's edge
  (G8: 22,589 placed cells against 20,089), which alone breaks the cell target.
  Inverted inputs (G8n) remove them: 20,160 placed cells.
- Groups of 16 lose the read-back's margin (+14.1 ps at global route), since
  each group's tree is deeper and ends farther from the response register.
- Grouping the priority select too (G8s) did not help: 90.3 um. That mux
  takes 12 bits an entry against the read-back's 53, and through the
  combinational first-hit vector.
- The range table is 79% of the lane's placed cell area (2,681 of 3,391 um2
  at the region hook). A region sized from its cells at the lane's
  utilization therefore covers most of the logic between the SRAM columns
  (101.3 by 93.4 um), leaves the rest of the lane 4,575 um2, and detailed
  placement could not legalize 131 cells, the repair buffers created inside
  the table among them. A region over the table cannot shorten the spread
  of an entry within it; combining it with the groups was not run for the
  same reason.
- The compare gains too: +38.6 ps at global route against +10.8 ps. Its
  entries' flops now sit nearer their own comparators.

The choice
----------

G8n meets every row judged here: 84.2 um of entry half-perimeter (at most
85), +38.6 ps on the compare (at least +10.9) and +54.2 ps on the read-back
(more than +35) at global route, 285,356 um of global route wire (12% less
than the base) with no overflow, and 22,209 cells at global route. It is
adopted. The fix is in the RTL, since the cause is the read-back's structure
(``runs/psr_lane_route_time.rst``): the read-back's one-hot mux is written
as groups of eight neighbouring entries in ``psr_range_readback_group``,
which the lane's synthesis keeps, with its inputs inverted as the scan
flops give them. Nothing changes at the lane's or the top's ports, cycle for
cycle, and no register is added; the function sign-off with mutants passed
at both levels on it before the rebuild (below).

Two figures are close. The half-perimeter is 0.8 um under its target at
4 threads; the rebuild runs at 8 threads, whose global placement is not the
same run. And the clock tree stage inserted 681 hold buffers, against 566 in
the base and a target of 650 for the routed lane. Read on the clock tree
databases (``scripts/probes`` ad hoc, input ports' hold chains), the growth
is on the configuration inputs: ``cfg_req_data`` 189 to 283 buffers,
``cfg_req_address`` 29 to 50, ``cfg_req_command`` 6 to 13. The command
register's gated tree ends 25.8 ps after the reference register of the port
budgets at FF, against 19.5 ps in the base, and each ``BUFx2`` adds about
10 ps, so each of about 80 inputs took one more buffer. The rebuild's routed
figure decides it.

Function sign-off on the chosen RTL
-----------------------------------

``signoff run signoff/psr_lane.toml --only lock,design,bench,coverage,mutants``
and the same for ``psr_top``, on commit 5ebda35's RTL, each with its own
``--out``::

   PASS  mutants      2 of 2 items passed, 218 s                     (psr_lane: 30 of 30 caught, 20 of 20 control)
   PASS  mutants      2 of 2 items passed, 474 s                     (psr_top)
           note: survivor 4 (all): rtl/lane/psr_lane_config.sv:68: '!pending' stuck at 1, in the logic of u_lane0.u_config.accept
           note: survivor 96 (control): rtl/lane/psr_lane.sv:279: u_lane0.u_config.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lane0.entry_live

Both survivors are release 1.0's, with proofs in ``tests/one_command.sby``
and ``tests/entry_live.sby`` (``runs/rtl_freeze.rst``). No mutant in the
read-back survives this draw. ``make check-proofs`` passed on the grouped
read-back (one_command 4 tasks, entry_live, range_readback), and
``tests/range_readback_fault.sh`` plants four faults in it, the kinds of
release 1.1's three bench survivors and a group member left out, and the
read-back proof fails on each.

Not run
-------

The region with the groups was not built (above). No variant was taken past
global route; the routed figures are the rebuild's
(``runs/psr_lane_12.rst``). The variant runs' global placements ran at
4 threads and the rebuild's at 8, so their spreads are not the same run.
