Top through placement
=====================

The top was built from synthesis to detailed placement by
``make psr_top-place`` with 4 threads, on the top RTL of commit 697148e and
our flow of commit 8ce09d9 with the grid of *Top power grid against a drop
estimate*. The four lanes are hardened blocks, read from an abstract and from
timing views that we write from the lane's placed database, so the lanes'
arcs carry ideal clocks and placement parasitics. Every timing figure below
rests on those views and is an estimate until the lane's routed views
replace them. After one setup repair the top met the 943 ps clock at the
slow corner with 86.2 ps to spare, with ideal clocks. A second run from the
committed files of commit 4df6e4c, synthesis included, gave the same figures
to the last digit.

.. image:: psr_top_placed.png

The picture was made by ``make psr_top-image`` from this run's database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 943.812 x 154.980 um (6.09:1), 146,272 um2
   * - Die
     - 948.132 x 159.300 um
   * - Lane abstract
     - 225.396 x 103.680 um, four in a row at y 48.330 um
   * - Channels between lanes
     - 10.044 um, plain (no rows)
   * - Band below the lanes, strip above them
     - 46.17 um, 5.13 um
   * - Placed cells (taps and end caps apart)
     - 7,705, with 4,701 taps and end caps
   * - Cell area
     - 1,193 um2
   * - Macro area (4 lanes, 4 neighbor SRAMs)
     - 94,881 um2
   * - Utilization (cells, taps and macros over the core)
     - 65.8%
   * - SLVT share of placed cells
     - 3.1%
   * - Setup WNS and TNS at SS, functional mode
     - +86.2 ps, 0 ps
   * - Scan chains 16, 17 (``core_clk``) and 18 (``cfg_clk``)
     - 679, 679 and 429 flops

The constraint check found both SDCs clean on the placed database, the
supply check found every supply pin on the grid, and the floorplan and scan
target check passed all nine of its items::

   check_constraints: func mode clean on 3_place.odb
   check_constraints: shift mode clean on 3_place.odb
   check_supplies: every supply pin is connected and VDD VSS reach them
   pass lane_channels: channels 10.04 10.04 10.04 um (at most 12), lanes in one row
   pass scan_chains: chains of 679 679 429 flops, each in its clock domain, and 16 lane chains joined to their ports
   FLOORPLAN PASS

An early sign-off run of ``signoff/psr_top.toml`` on this ``3_place.odb``
passed lock, placement (taps), sdc, constrained and exceptions, and ended in
``SIGNOFF PARTIAL``, as an early run does.

Worst path of each group, read from the same database at the slow corner:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst endpoint
     - Slack (ps)
   * - Core logic reset into the lanes
     - ``u_lane3/core_rst_n``
     - 86.2
   * - Lane answers into the broadcast stages
     - ``u_cfg_stage2.west_done_data[19]``
     - 95.2
   * - Neighbor SRAM read to the result register (edge 10)
     - ``u_translate3.result_label[13]``
     - 239.8
   * - ``result*`` outputs (377 ps budget)
     - ``result3_flags[1]``
     - 278.8
   * - ``lookup*`` inputs into the lanes (377 ps budget)
     - ``u_lane0/lookup_valid``
     - 352.2
   * - ``cfg_clk`` to ``core_clk`` crossings (943 ps bound)
     - ``u_cfg_engine.command_address[6]``
     - 401.4
   * - Broadcast into the lanes
     - ``u_lane3/cfg_req_address[0]``
     - 407.5
   * - Reset ports (943 ps bound)
     - ``u_reset_control.u_core_port_cfg.stage1``
     - 536.5
   * - ``cfg_in_*`` and ``cfg_out_ready`` inputs (900 ps budget)
     - ``u_cfg_port.cfg_out_data[63]``
     - 605.0
   * - Lane member outputs to the neighbor SRAMs (edge 9)
     - ``u_translate3.u_sram.u_macro/addr_in[3]``
     - 655.4
   * - ``cfg_out_*`` and ``cfg_in_ready`` outputs (900 ps budget)
     - ``cfg_out_data[37]``
     - 839.1

Setup across the runs
---------------------

The top's setup at placement moved more between runs than any change we
made would explain, and each time the worst path was the core logic reset.
All runs used lane views written from the lane's placed database, which the
lane's own runs rewrote twice in between.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - WNS, TNS after (ps)
     - Worst endpoint before repair
   * - First placement, commit f453a35, no repair step
     - +76.1
     - no repair
     - ``u_cfg_stage3.west_done_data[1]``
   * - Every input driven by BUFx2, commit f5c857a, new lane views
     - -46.8
     - no repair
     - ``u_lane3/core_rst_n``
   * - Trial: reset register fenced at the middle of the band
     - -282.2
     - -0.6, -0.6
     - ``u_translate0.result_label[10]``
   * - Repair after detailed placement, commit e68ed40
     - -46.8
     - +6.9, 0
     - ``u_lane3/core_rst_n``
   * - New top RTL and lane views, commit 8ce09d9
     - -26.8
     - +35.0, 0
     - ``u_lane0/core_rst_n``
   * - Committed grid (this run)
     - +86.2
     - +86.2, 0
     - ``u_lane3/core_rst_n``

The second run missed by 46.8 ps, the limit being -47 ps. Its worst path::

   0.0   67.7 v u_reset_control.logic_delay[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...   nine buffers and an inverter along the band
         653.3 ^ u_lane3/core_rst_n (psr_lane)
        -308.5   library setup time
         -46.8   slack (VIOLATED)

The core logic's reset leaves one register, ``logic_delay[7]`` of
``u_reset_control``, and reaches all four lanes, the four translate stages
and the four broadcast stages. The placer put that register at the west end
among the configuration logic, so the net ran about 700 um east along the
band to ``u_lane3``. In the translate stages the same reset enters the
result logic at its head: after ``place3725`` at 603 ps the path still went
through ``OR2x2``, two ``OR3x1``, ``AOI21x1`` and ``OA211x2`` before
``u_translate3.result_label[10]``.

We tried fencing that register into a 20 um square at the middle of the
band, beside ``core_rst_n``, during global placement. It halved the distance
to either end but made the run far worse before repair (-282.2 ps, with
slews above 200 ps in ``u_translate0``), so we dropped it. What we kept is
one ``repair_timing -setup`` after detailed placement, followed by another
legalization. On the same placement it turned -46.8 ps into +6.9 ps with 21
resized cells and one buffer removed, and -26.8 ps into +35.0 ps in the next
run. In the committed run it found no violation.

The RTL would make this robust, and we did not change it. Giving each lane
its own copy of the last reset register, placed beside that lane and loaded
from ``logic_delay[6]``, keeps the reset's count of cycles and cuts the net
to one lane's width. The translate stage's result register could also take
its reset at its last gate rather than at the head of the logic cone.

Against the lane's routed views
-------------------------------

Once the lane's own run had written its hand-off views from its routed
database, we placed the top once more against them, at commit b66708a with
``LANE_SOURCE=routed`` in the environment and ``FLOW_VARIANT=routedlane``.
The lanes' arcs then carry the lane's clock tree and extracted wires. The
top met the clock with more room, and the setup repair found nothing to do::

   [INFO RSZ-0098] No setup violations found
   setup_wns_ps 101.3
   setup_tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst endpoint
     - Slack (ps)
   * - ``scan_out*`` in functional mode (400 ps budget)
     - ``scan_out[16]``
     - 101.3
   * - Core logic reset into the lanes
     - ``u_lane3/core_rst_n``
     - 173.6
   * - Neighbor SRAM read to the result register (edge 10)
     - ``u_translate3.result_flags[6]``
     - 249.7
   * - ``result*`` outputs (377 ps budget)
     - ``result3_flags[7]``
     - 317.3
   * - Broadcast into the lanes
     - ``u_lane1/cfg_req_data[57]``
     - 394.5
   * - Lane member outputs to the neighbor SRAMs (edge 9)
     - ``u_translate3.u_sram.u_macro/addr_in[0]``
     - 401.0
   * - ``lookup*`` inputs into the lanes (377 ps budget)
     - ``u_lane0/lookup_label[17]``
     - 408.0

The lane's routed view still gives its ``scan_en`` pin 5,262 fF of input
capacitance, so the top's ``scan_en`` net drives about 21 pF into the four
lanes. Functional timing does not see it, since ``scan_en`` is held at 0,
but the slew on that net in shift mode is not checked yet, and the lane may
need a buffer tree of its own behind the pin. The committed sign-off configuration still names the views
written from the lane's placed database.

Floorplan
---------

The outline is computed from the lane's abstract when the floorplan starts:
two plain end columns of 6.048 um, four lanes on a pitch of 235.44 um (the
lane's width and a 10 um channel, rounded up to a 0.432 um grid that the
sites and the M5 tracks share), a band of 171 rows (46.17 um) and a strip
that fills the core to whole rows (5.13 um). The core stands 2.16 um inside
the die. Rows are cut 6.48 um beside every macro and 1.08 um above and
below, which leaves the channels and the end columns without rows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x (um)
     - y (um)
     - Orientation
   * - ``u_lane0`` to ``u_lane3``
     - ``psr_lane``
     - 8.208, 243.648, 479.088, 714.528
     - 48.330
     - R0
   * - ``u_translate0.u_sram.u_macro`` to ``u_translate3``
     - ``fakeram7_256x32``
     - 113.616, 349.056, 584.496, 819.936
     - 2.160
     - MY

Each neighbor SRAM is found as the one that its lane's ``member_neighbor``
pins address, and stands flush with the south core edge with its pins
facing east, 12 um west of the middle of the lane's member pins. Its
translate logic and result registers are placed between its pins and the
result ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place
   * - ``lookupk_*`` (45 each)
     - north, M5
     - straight above the lane pin each one feeds, x 81.1 to 160.3 um over
       lane 0 and at the same offsets over the others
   * - ``result0_*`` to ``result2_*`` (53 each)
     - south, M5
     - 3 um east of the lane's neighbor SRAM, 0.864 um apart (x 124.9 to
       169.9 um for pipe 0)
   * - ``result3_*``
     - south, M5
     - in the east reserve, x 908.0 to 942.9 um, 0.672 um apart
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - south, M5
     - west of lane k's neighbor SRAM
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, chains 16 and 17
     - south, M5
     - at the middle of the edge, from x 474.0 um, 1.728 um apart
   * - ``scan_in[18]``, ``scan_out[18]``
     - south, M5
     - west end, x 4.0 and 4.8 um
   * - ``cfg_out_*``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_in_*``
     - west, M4
     - within the band, south to north, y 3.2 to 42.0 um, 0.288 um apart

East reserve
------------

The east 40 um of the band is kept for revision B's result repeaters, with
pipe 3's result registers in it so that a clock leaf is already there. Our
first trial kept it at low density with a placement blockage of 20% maximum
density. The detailed placer takes every blockage as a full one, and the
trial failed its placement check on the taps and end caps that stood under
it. Reproduced on this run's placed database, with the same blockage added::

   blockage max density 20.0
   [WARNING DPL-0004] Placed in rows check failed (528).
   [ERROR DPL-0033] detailed placement checks failed.

The reserve is now an inclusive fence that holds pipe 3's 53 result
registers during global placement and is removed before legalization. With
the fence kept through legalization, in a trial before the top's RTL landed,
the detailed placer failed on 18 of pipe 3's output buffers (DPL-0034),
since it keeps every cell outside a fence's group out of the fence. In this
run pipe 3's result registers stand at x 905.5 to 919.1 um, against a
reserve from x 905.97 um, so legalization moved one of them 0.5 um out of it.
Nothing else holds the reserve at low density after placement, and the
revision B work must check it.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Floorplan, macros, pins, taps
     - 59 s
   * - Grid, bumps and supply check (bumps and check 3 min 50 s)
     - 4 min 14 s
   * - Global placement with the scan stitch
     - 10 min 0 s
   * - Repair design, detailed placement, setup repair and supply check
     - 5 min 5 s
   * - Whole ``make psr_top-place`` from the floorplan on, with the checks and
       the report
     - 21 min 16 s

Not checked here
----------------

Hold, clock tree, routing and every sign-off check other than the early
run. The lanes' arcs come from their placed database with ideal clocks, and
the neighbor SRAMs' from a typical-only view derated by 10%. Revision B is
not started.
