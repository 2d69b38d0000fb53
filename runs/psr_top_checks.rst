Top flow checks on bad inputs
=============================

The top's floorplan and placement scripts stop on four faults of their own:
a port left without a place, a lane whose member outputs do not address
exactly one neighbor SRAM, a bump pad that lands on fewer than two M9 straps
of its rail, and a flop whose clock can't be traced to a clock port when the
scan chains are stitched. The shared checks (constraint names, unconstrained
endpoints, macro legality, supply connections) run on the top too and are
described in *Lane flow checks on bad inputs*.

Each of the four was run once on a bad input, with the scripts of commit
8ce09d9, on the databases of the top's base run with the lane views written
from the lane's placed database. Each bad input was a scratch script in the
build folder that loaded a stage's database, planted the fault in memory and
then sourced the committed script, so no committed file was changed. The
scripts ran through the flow's ``run`` target, one at a time.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Planted fault
   * - Every port placed
     - ``flow/psr_top/floorplan_pins.tcl``
     - A copy of the script without its section for the west edge, sourced
       after the committed macro script on ``2_1_floorplan.odb``
   * - One neighbor SRAM for each lane
     - ``flow/psr_top/floorplan_macros.tcl``
     - The ``member_neighbor`` pins of ``u_lane2`` disconnected on
       ``2_1_floorplan.odb``
   * - Two straps under every bump
     - ``flow/psr_top/floorplan_bumps.tcl``
     - A copy of the grid script with the M9 pitch at 19.2 um instead of
       7.2 um, built by ``pdngen`` on ``2_3_floorplan_tapcell.odb``
   * - Every scan flop on a traced clock
     - ``flow/psr_top/place_global.tcl``
     - The clock pin of the first scan flop disconnected on
       ``3_3_place_gp.odb``, after the stitch was undone

What the flow printed, in the same order::

   Error: fault_pins.tcl, 4 136 ports without a place, such as cfg_clk {cfg_in_data[0]} {cfg_in_data[10]} ...
   Error: fault_sram.tcl, 7 u_lane2 addresses 0 neighbor SRAMs, expected 1
   Error: fault_bumps.tcl, 5 bump at 10.316 18.4 lands on 1 VDD straps
   Error: fault_scan.tcl, 10 scan: the clock of u_cfg_engine.command_address\[0\]$_DFFE_PP_ is unconnected

The first runs of two of these faults showed weak messages, which we fixed
in commit 8ce09d9. The pin check listed all 136 unplaced names, and the
scan check stopped with ``invalid command name "NULL"`` instead of naming
the flop. The lines above are from the fixed scripts.

Not checked on a bad input: the error for a missing lane abstract in
``floorplan_outline.tcl``, the count of four ``psr_lane`` instances in
``floorplan_macros.tcl``, and the scan stitch's errors for a clock through a
cell other than a buffer or clock gate.
