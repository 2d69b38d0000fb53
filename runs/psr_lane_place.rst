Lane through placement
======================

The lane was built from synthesis to detailed placement by ``make ci`` at
commit f5c857a, with ``RANGE_ENTRIES`` at 48 and 8 threads. It met the
943 ps clock at the slow corner with 35.3 ps to spare, before the clock tree
and with ideal clocks. A second run from the same files gave the same
figures to the last digit. Figures that rest on the SRAM's typical-only
timing view (218 ps clock to output, derated by 10%) are estimates.

.. image:: psr_lane_placed.png

The picture was made by ``make psr_lane-image`` from this run's database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 221.076 x 99.360 um (2.23:1), 21,966 um2, 368 rows
   * - Die
     - 225.396 x 103.680 um
   * - Placed cells (taps and end caps apart)
     - 20,216
   * - Taps and end caps
     - 3,979
   * - Cell area
     - 3,337 um2
   * - Utilization (cells, taps and SRAMs over the core)
     - 54.1%
   * - SLVT share of placed cells
     - 12.3%
   * - Scan flops, chains
     - 4,339 in four chains of 1,084, 1,085, 1,085 and 1,085
   * - Clock gates
     - 51 ICGs
   * - Worst setup slack at the slow corner
     - +35.3 ps
   * - Total negative setup slack
     - 0

The figures come from ``build/psr_lane/reports/asap7/psr_lane/base/3_placed.rpt``,
which ``flow/lib/report_placed.tcl`` writes from the placed database with the
functional SDC, 5% OCV, 10% on the SRAMs, 28 ps of setup uncertainty and
placement parasitics.

The worst path is the configuration read-back of the range table, from
``u_config.address[0]`` to ``u_config.cfg_rsp_data[49]``. It has 21 cells,
ends in a chain of MAJ cells, and arrives at 850.8 ps against 886.1 ps::

   0.0    ^ u_config.address[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   66.4   v u_config.address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   314.3  ^ place3536/Y (BUFx10_ASAP7_75t_L)
   647.5  v _20321_/Y (MAJx2_ASAP7_75t_SL)
   850.8  ^ u_config.cfg_rsp_data[49]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   35.3   slack (MET)

The lookup pipeline has more room. We read the worst path into each group of
endpoints from the same database.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst endpoint
     - Slack (ps)
   * - Configuration read-back
     - ``u_config.cfg_rsp_data[49]``
     - 35.3
   * - Range compare into the hit vector (edge 1)
     - ``u_range_table.hit[36]``
     - 85.1
   * - Status counters
     - ``u_config.uncorrectable_count[6]``
     - 92.5
   * - SID SRAM inputs (edge 3)
     - ``u_sid_table.g_bank[7]`` ``wd_in[63]``
     - 150.9
   * - Member SRAM read to the output register (edge 8)
     - ``u_output.member_flags[4]``
     - 156.3
   * - Member SRAM inputs (edge 7)
     - ``u_member_table.g_bank[0]`` ``addr_in[4]``
     - 251.8
   * - ``member_*`` outputs (500 ps budget)
     - ``member_index[0]``
     - 276.3
   * - ``cfg_req_*`` inputs (400 ps budget)
     - ``request_valid``
     - 295.9
   * - ``core_rst_n`` (500 ps budget)
     - ``u_config.wait_count[2]``
     - 318.6
   * - ``cfg_rsp_*`` outputs (400 ps budget)
     - ``cfg_rsp_data[47]``
     - 343.8
   * - SID SRAM read (edge 4)
     - ``u_config.cfg_rsp_data[13]``
     - 348.3
   * - ``lookup_*`` inputs (450 ps budget)
     - ``request_label[13]``
     - 388.5

No path needs an RTL change at this stage.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis (Yosys and the database)
     - 1 min 53 s
   * - Floorplan, macros, taps and grid
     - 1 min 25 s
   * - Global placement with the scan stitch
     - 2 min 42 s
   * - Repair and detailed placement with the supply check
     - 3 min 20 s
   * - Whole ``make ci``, constraint checks and report included
     - 11 min 31 s

Floorplan
---------

The 12 SRAMs stand in three columns on each side, two high, flush with the
north and south core edges. Their pins face the spine, so the west side is
mirrored. The channels between columns are 7.56 um, each facing one pin
edge, and the row channel between the north and south SRAMs is 15.36 um. The
spine is 90.5 um wide. Rows are cut 1.08 um around every SRAM.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - North row (y 59.52 um)
     - South row (y 2.16 um)
     - Orientation
   * - west outer
     - 2.160
     - member bank 0
     - member bank 2
     - MY
   * - west middle
     - 26.440
     - SID bank 1
     - SID bank 5
     - MY
   * - west inner
     - 50.720
     - SID bank 0
     - SID bank 4
     - MY
   * - east inner
     - 157.956
     - SID bank 2
     - SID bank 6
     - R0
   * - east middle
     - 182.236
     - SID bank 3
     - SID bank 7
     - R0
   * - east outer
     - 206.516
     - member bank 1
     - member bank 3
     - R0

The 45 lookup pins are on the north edge from x 72 to 153 um. The south edge
holds 201 pins on M5. ``core_clk`` is in the middle, at x 112.716 um. West
of it, from x 62 um, are ``cfg_req_*``, ``scan_en``, ``scan_in`` and
``core_rst_n``, and east of it, up to x 163 um, are ``scan_out``,
``member_*`` and ``cfg_rsp_*``.

The grid has M1 and M2 rails, M5 straps 0.12 um wide and M6 straps 0.288 um
wide, both on a 5.4 um pitch. The M6 straps are the lane's power pins. A
macro grid joins the SRAMs' M4 supply bars to the M5 straps.

The plan put utilization at 52% for 24,000 cells of 0.13 um2. The first
placement has fewer cells (20,216) but a larger mean cell (0.165 um2), and
comes to 54.1%. We kept the outline, because the difference is 2 points and
the top's strip is drawn around this lane. Utilization will rise with the
clock tree and hold repair, and global routing will show whether the spine
needs more room.

Size against RANGE_ENTRIES
--------------------------

Each count comes from a full run of the committed lane RTL (commit 3c40c90)
with the parameter set by ``VERILOG_TOP_PARAMS`` in its own ``FLOW_VARIANT``.
Synthesized cells include the 12 SRAMs.

.. list-table::
   :header-rows: 1

   * - RANGE_ENTRIES
     - Synthesized cells
     - Flops
     - Placed cells
     - Cell area (um2)
     - Utilization
     - Setup slack (ps)
   * - 16
     - 10,797
     - 1,875
     - 11,058
     - 1,624
     - 46.3%
     - +54.3
   * - 32
     - 16,261
     - 3,107
     - 16,254
     - 2,544
     - 50.5%
     - +58.8
   * - 48
     - 20,215
     - 4,339
     - 20,216
     - 3,337
     - 54.1%
     - +35.3

Each range entry adds about 290 placed cells and 77 flops. The accepted
maximum of 48 comes nearest the 24,000 cells of the estimate and stays about
3,800 cells short of it. The 16 and 32 runs used 4 threads each.

Placement density
-----------------

We also ran placement at a density of 0.45. It spread the cells over more of
the spine but gave longer wires and no better routing estimate, so the flow
keeps 0.60.

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - HPWL (um)
     - Placer's worst routing congestion
     - Placed cells
     - Setup slack (ps)
   * - 0.60
     - 192,524
     - 1.025
     - 20,216
     - +35.3
   * - 0.45
     - 204,437
     - 1.034
     - 20,278
     - +35.3

Only the placement stage ran again for each of these, since only
``flow/psr_lane/place.mk`` had changed.

Not checked
-----------

Hold, clock skew and insertion delay were not judged, since there is no
clock tree yet. Routing congestion is known only from the placer's estimate,
whose worst half percent of bins is at 1.03. The grid's static drop and the
lane's timing and abstract views were not made here.

The lane's sign-off configuration has no modes or port budgets yet. With a
copy of it that adds the functional and shift SDCs as modes, the scan ports
as inserted, and the port entries that the SDCs follow,
``signoff run --early`` on this database passed lock, placement (taps),
exceptions, constrained and sdc in both modes.
