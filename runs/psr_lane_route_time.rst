Why the release 1.1 lane routes slowly
======================================

The routed lane of release 1.1 (working build, lane stages of commit
32b7eaa) has 15% more signal wire than release 1.0's and its detailed route
took 3 h 01 min with 8 threads, against 1 h 41 min. This record compares the
two routed databases and the restitched trial of
``runs/psr_lane_restitch.rst`` (release 1.0's placement, chains ordered
along the tree) to find where the wire went. Nothing in the committed flow or RTL was
changed by it.

The probes
----------

``scripts/probes/wire_by_group.py`` sums each net's routed wire from the
database and groups it: nets that drive a scan input (SI), clock nets, and
the rest by their first two name levels. ``scripts/probes/entry_spread.py``
takes the box around the 75 registers of each range entry
(``u_range_table.g_entry[i]``) and reports the mean half-perimeter. Both
were run on the three databases with OpenROAD at 1 thread.

Where the wire went
-------------------

Routed wire by group, trial (release 1.0 placement) against release 1.1,
largest changes:

.. list-table::
   :header-rows: 1

   * - Group
     - Trial nets, um
     - Release 1.1 nets, um
     - Change, um
   * - nets that drive a scan input
     - 4,339, 25,229
     - 4,387, 43,144
     - +17,915
   * - clock nets
     - 632, 13,716
     - 749, 23,571
     - +9,855
   * - other unnamed nets (``_N_``)
     - 14,352, 40,219
     - 13,440, 45,153
     - +4,934
   * - placement and repair buffers' nets (``netN``)
     - 2,610, 87,782
     - 2,298, 90,748
     - +2,966
   * - SID table banks
     - 604, 32,130
     - 604, 33,418
     - +1,288
   * - member table banks
     - 300, 31,876
     - 300, 28,689
     - -3,187
   * - all nets
     - 244,048
     - 278,547
     - +34,499

Scan and clock nets make 27,800 um of the 34,500 um. Both follow the range
entries' registers: each entry's 75 flops sit behind one clock gate, on one
leaf, and its chain segment runs through them in a tour.

The entries came apart at global placement:

.. list-table::
   :header-rows: 1

   * - Database
     - Half-perimeter of an entry's flops, mean (min to max)
   * - release 1.0 placement (``3_place.odb`` of the trial), and release
       1.0 routed
     - 77.9 um (64.0 to 98.9)
   * - release 1.1 after global placement (``3_3_place_gp.odb``)
     - 113.6 um (93.4 to 140.6)
   * - release 1.1 placed and routed
     - 113.8 um (93.5 to 140.3)

The clock tree stage's log agrees: the entries' gated trees have an average
sink wire of 22.7 to 34.8 um in release 1.0 and 35.0 to 57.4 um in release
1.1 (``CTS-0101`` in ``4_1_cts.log``).

The cause
---------

Of all the inputs of the lane's stages up to placement (RTL, constraints,
configuration and hook scripts), only ``rtl/lane/psr_range_table.sv``
differs between release 1.0 and this build (``git diff --stat v1.0 HEAD``
over those files): the read-back of ``runs/psr_lane_readback.rst``. Release 1.0 read an entry
through a loop of ``if`` statements, which synthesis turned into a priority
chain in entry order. Release 1.1 reads it through a one-hot AND-OR: for
each of the 53 read bits, every entry's bit feeds one OR tree whose root
sits by the response register. Our reading is that the placer pulls each
entry's flops toward 53 separate trees, so the entries spread, and a tour
through flops spread over about twice the area is about 1.4 times as long,
which is what the scan nets show. The spread and its one source
are measured; how the placer came to it is our reading, not tested.

Detailed route, iteration by iteration
--------------------------------------

From ``5_2_route.log`` (violations after the iteration; CPU and wall time
of the iteration). The two runs had other runs beside them, so wall times
compare loosely; CPU time compares better.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Release 1.0: violations, CPU, wall
     - Release 1.1: violations, CPU, wall
   * - 0
     - 9,610, 2 h 38, 20 min
     - 11,571, 3 h 33, 27 min
   * - 1
     - 1,501, 3 h 46, 29 min
     - 2,151, 5 h 56, 45 min
   * - 2
     - 1,064, 3 h 12, 25 min
     - 1,796, 4 h 56, 39 min
   * - 3
     - 41, 2 h 06, 16 min
     - 96, 3 h 25, 26 min
   * - 4
     - 6, 6 min, 4 min
     - 3, 28 min, 26 min (one thread)
   * - 5 and 6
     - 2, under 1 min each
     - 3, under 1 min
   * - last
     - 0, 35 min, 5 min
     - 0, 2 h 14, 17 min
   * - whole route
     - 12 h 24 CPU, 1 h 41 wall
     - 20 h 31 CPU, 3 h 01 wall

What it means for release 1.1
-----------------------------

The lane's power at the workload did not fall. The sign-off runs' power
figures (TT, the bench's workload), release 1.0 against release 1.1's
working build (``build/signoff/psr_lane/report.json`` of each):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power, all
     - 78.48 mW
     - 78.70 mW
   * - of it SRAM macros
     - 71.94 mW
     - 71.93 mW
   * - clock
     - 1.536 mW
     - 1.682 mW
   * - sequential
     - 1.286 mW
     - 1.389 mW
   * - combinational
     - 3.725 mW
     - 3.699 mW
   * - leakage
     - 1.610 mW
     - 1.604 mW
   * - clock slew, skew (sign-off ``clocks``)
     - 24.9 ps, 30.1 ps
     - 45.3 ps, 43.4 ps

The 3,300 hold buffers that left sat mostly on scan paths, which switch only
as often as the flop ahead of them, so they gave back little combinational
power and almost no leakage. The spread entries cost more: longer gated
clock nets with slower edges raised the clock and register power by
0.25 mW. A whole ``make signoff`` from an empty build needs the lane's route
first, and at this route time it takes more than a working session.

A trial: the chain back, with the registered select
---------------------------------------------------

To test the reading above, a scratch copy of the lane took release 1.1's RTL
with only the read-back loop changed back to a chain of ``if`` statements,
now on the registered one-hot select, and ran
synthesis to the clock tree with the committed flow (4 threads), then the
flow's global route alone. The read-back paths were read at placement
(ideal clocks, placement parasitics) and at global route (the database
routed globally again in the probe's session, propagated clocks), at SS.
The trial's loop, in place of the AND-OR's::

   for (int i = 0; i < RANGE_ENTRIES; i++) begin
     if (read_select[i]) begin
       read_valid = entry_valid[i];
       read_base = entry_base[i];
       read_limit = entry_limit[i];
       read_algorithm = entry_algorithm[i];
       read_offset = entry_offset[i];
     end
   end

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (AND-OR)
     - Trial (chain on the registered select)
   * - cells after synthesis
     - 20,044
     - 22,969
   * - entry half-perimeter after global placement
     - 113.6 um
     - 84.9 um
   * - read-back worst at placement / global route
     - +106.0 / +45.9 ps
     - +107.7 / +45.5 ps
   * - lane worst at global route
     - +10.9 ps (``u_range_table.hit[45]``)
     - +14.8 ps (``u_config.busy_count[2]``)
   * - after the clock tree: cells, cell area, hold buffers
     - 22,021, 3,669 um², 566
     - 24,841, 3,894 um², 799
   * - global route wire
     - 326,078 um
     - 297,817 um

The chain brings the entries most of the way back together (84.9 um against
77.9 um in release 1.0) and takes 8.7% off the global route's wire, with the
read-back's margin unchanged. It costs 2,925 cells at synthesis (the
priority multiplexers of 53 bits over 48 entries), 225 um² and 233 more hold
buffers after the clock tree. The trial was not routed in detail, so its
route time and power are not known.

Release 1.1 keeps the AND-OR: it is the release that recovers area, and the
trial gives back 6% of the lane's cell area to save wire whose worth in power
has not been measured. A read-back that keeps both the AND-OR's size and the
chain's locality, and the detailed route and power of such a lane, remain
open. Any of them changes the lane's RTL and every lane stage, and needs the
function sign-off with mutants before a build starts from it.
