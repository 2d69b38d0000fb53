Own checks on the first lane sign-off and the placed top
========================================================

We ran the own checks that were new or changed on what the build held: the
routed lane of *Lane sign-off, first whole run* (``6_final.odb``, the same
database that that run read) with its sign-off folder, and the top's placed
database ``3_place.odb``, which has no clock tree and no routing yet. The
top has had no sign-off run, so it has no sign-off folder. The scripts were
those of commit 1337242. Each check was also run on a bad input and failed
there.

Placed cells and SLVT share
---------------------------

``scripts/check_vt_share.tcl`` on the routed lane and the placed top::

   psr_lane: 26232 cells, +9.3% against the estimate of 24000, LVT 23951, SLVT 2281, RVT 0, 12 SRAM macros, 53536 taps and fillers
   pass psr_lane SLVT: 8.7% of cells (at most 32%)
   psr_top: 7705 cells, -45.0% against the estimate of 14000, LVT 7468, SLVT 237, RVT 0, 4 SRAM macros, 4701 taps and fillers
   pass psr_top SLVT: 3.1% of cells (at most 32%)
   resolver: 112633 cells (top 7705 + 4 x lane 26232), +2.4% against the estimate of 110000, 52 SRAM macros
   pass resolver SLVT: 8.3% of cells (at most 32%)
   VT SHARE PASS

The lane's count equals the ``placed_cells`` figure of its sign-off run. The
top's count is from placement, before its clock tree, repair and routing, so
it will grow. The cell count is compared with the estimate and fails nothing.
The check fails when a database can't be read, and on an SLVT share above
32%.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - A text file as the top database (``tests/vt_share_unreadable.sh``)
     - ``VT SHARE FAIL: cannot read .../psr_top.odb: database file is not an OpenDB Database``
   * - Every LVT cell of the lane turned SLVT in memory (``tests/vt_share_fault.sh``)
     - ``FAIL psr_lane SLVT: 100.0% of cells``, ``FAIL resolver SLVT: 93.4% of cells``

Static IR drop of both levels
-----------------------------

``scripts/check_ir_sum.tcl`` adds the drops that the two levels' sign-off
runs report on each rail and holds the sum to 3%. On the lane's first run,
whose ir check stopped before it had a figure, it failed::

   IR SUM FAIL: psr_lane: the ir check gave no figure (run: the parasitics do not fit the layout (instance scan_out_buffer_scan_out\[3\]:A not found); see /var/cache/psr-build/signoff/psr_lane/power/power.log)

With a planted lane report it stopped at the top's missing report
(``IR SUM FAIL: psr_top: no report build/signoff/psr_top/report.json``), and
on a top report of one unfinished line it stopped with ``is not JSON``. The test
``tests/ir_sum_faults.sh`` plants drops in copies of the lane's report and
gave::

   IR SUM FAIL: psr_lane: the ir check gave no figure (run: planted: no power figure)
   FAIL VDD: lane 1.42% + top 2% = 3.42% (at most 3%)
   pass VSS: lane 1.36% + top 1.2% = 2.56% (at most 3%)
   IR SUM FAIL
   pass VDD: lane 0.53% + top 2% = 2.53% (at most 3%)
   pass VSS: lane 0.5% + top 1.2% = 1.7% (at most 3%)
   IR SUM PASS

The planted figures are test values, not measurements.

Flat timing at SS, TT and FF
----------------------------

``scripts/check_flat_timing.sh`` now also judges clock insertion and skew at
TT. Setup and hold stay at SS and FF. For this run the lane's netlist and
SPEF came from its sign-off folder. The top's netlist and a SPEF estimated
from placement were written from ``3_place.odb`` by a session of our own,
with the same SPEF for all three corners. Six sessions took 14.8 minutes on
one thread.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - func, SS
     - 5262.0
     - 3945.6
     - -3543.7
     - -2568.1
   * - shift, SS
     - 5262.0
     - 3945.6
     - -1193.7
     - -2568.1
   * - func, TT
     - 4498.7
     - 3385.1
     - not judged
     - not judged
   * - shift, TT
     - 4498.7
     - 3385.1
     - not judged
     - not judged
   * - func, FF
     - 4173.4
     - 3134.7
     - -2721.2
     - -2272.0
   * - shift, FF
     - 4173.4
     - 3134.7
     - -379.7
     - -2272.0

Every session failed, which is expected. The top's ``core_clk`` runs from its
port to 18,714 flops, 17,356 of them in the lanes, on one unbuffered net, so
these figures describe the missing tree and not the design. The parasitics
were annotated in all six sessions::

   pass parasitics func TT: 0 drivers unannotated, 0 partially, 1604 on no net left out

Two faults of the script showed up in this run and were fixed before the
figures above:

- At TT nothing had asked for arrivals before the clock section, since there
  is no slack query there, so the session stopped with
  ``no clock arrival at u_cfg_engine.command_address[0]$_DFFE_PP_/CLK``.
  The script now calls ``sta::find_timing`` first.
- The annotation count failed with 1,604 unannotated drivers. Every one was
  the output of one of the 401 dummy clock loads (``clkload*``) in each lane,
  whose outputs are on no net. The script now leaves out a listed driver
  that is on no net and counts the rest.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The lane's TT SPEF missing (``tests/flat_timing_missing.sh``)
     - ``FLAT TIMING FAIL: missing .../lane/parasitics/TT.spef``
   * - The lane's TT SPEF with its first 100 nets removed, one session in func at TT
     - ``FAIL parasitics func TT: 400 drivers unannotated (u_lane0/_26214_/Y, ...), 0 partially, 1604 on no net left out``

Sign-off verdicts in ``make signoff``
-------------------------------------

``make signoff`` fails unless the last line of each level's sign-off run is
``SIGNOFF PASS``. A run limited to two groups, which ends ``SIGNOFF PARTIAL``
and exits 0, was seen to fail the level's target
(``make signoff-psr_lane-verdict SIGNOFF_OPTIONS="--only lock,design --out build/checks/verdict_partial"``)::

   SIGNOFF PARTIAL psr_lane (not signed off): 2 passed; not run: bench, coverage, ...
   psr_lane is not signed off: SIGNOFF PARTIAL psr_lane (not signed off): 2 passed; not run: bench, coverage, ...
   make: *** [flow/checks.mk:72: signoff-psr_lane-verdict] Error 1

Not run
-------

The whole ``make signoff`` was not run, only ``make -n signoff``. The top
has no routed database and no sign-off folder, so the scan shift, Vt share
and floorplan checks of the routed top, the flat timing of the routed top
and the IR sum of both levels have not run on a routed resolver. We wrote no
check of the slew on clock paths, because no constraint file of either level
sets ``set_max_transition -clock_path``.

On the signed-off databases
---------------------------

After the lane's passing sign-off run and the top's first whole run, the own
checks ran on both levels' final databases and sign-off folders with
``LANE_SOURCE=routed make -j2 check-scan-psr_lane check-scan-psr_top
check-four-state check-vt-share check-floorplan-psr_lane
check-floorplan-psr_top`` and then ``check-flat-timing check-ir-sum``::

   SCAN SHIFT PASS: 4 of 4 chains shift 2233 bits through, at a 10.0 ns period
   SCAN SHIFT PASS: 19 of 19 chains shift 2233 bits through, at a 10.0 ns period
   FOUR-STATE PASS
   resolver: 114694 cells (top 9566 + 4 x lane 26282), +4.3% against the estimate of 110000, 52 SRAM macros
   pass resolver SLVT: 7.9% of cells (at most 32%)
   VT SHARE PASS
   FLOORPLAN PASS   (lane: 56.9%, 2.23:1, 246 pins on their edges)
   FLOORPLAN PASS   (top: 65.9%, 6.09:1, channels 10.04 um, 569 pins, chains 679 679 429)
   pass VDD: lane 0.206% + top 1.4% = 1.6% (at most 3%)
   pass VSS: lane 0.187% + top 1.43% = 1.62% (at most 3%)
   IR SUM PASS

Flat timing failed in every session on the same cause::

   FAIL parasitics func SS: 5 drivers unannotated (tap_pad_154224/Y, tap_pad_164225/Y, tap_pad_174226/Y, tap_pad_54214/Y, trunk_pad_0_84175/Y), 0 partially, 1777 on no net left out

The five are padding buffers of the top's clock trunk, whose output nets
have no parasitics in the top's sign-off SPEF. Why is not yet traced. The
figures that the sessions printed otherwise:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func SS
     - +11.0
     - +17.4
     - 565.8
     - 50.2
   * - shift SS
     - +417.3
     - +17.4
     - 565.8
     - 50.2
   * - func TT
     - –
     - –
     - 429.0
     - 36.3
   * - func FF
     - +274.2
     - -2.4
     - 354.1
     - 32.8

Insertion and skew count 18,714 core_clk flops, 17,356 of them in the
lanes. The FF hold miss is the top's pending one at
``u_cfg_stage2.command_valid``.
