Top flow errors for the lane abstract, the lane count and scan clocks
=====================================================================

*Top flow checks on bad inputs* left three of the top flow's own errors
unchecked: the missing lane abstract in ``floorplan_outline.tcl``, the count
of four ``psr_lane`` instances in ``floorplan_macros.tcl``, and the scan
stitch's error for a flop clocked through a cell that is neither a buffer nor
a clock gate in ``place_global.tcl``. Each one now has a test under
``tests/`` that plants its fault in a scratch copy, runs the script or the
flow step on it and requires the error with its message. The tests ran with
the scripts of this record's commit on the databases of the top's base run,
which was built on the lane's routed views, one thread each. All three are in
``make check-faults``.

.. list-table::
   :header-rows: 1

   * - Error
     - Test
     - Planted fault
     - Runs
     - Time
   * - Lane abstract loaded
     - ``tests/top_lane_abstract_missing.sh``
     - A copy of ``psr_lane.lef`` without its macro
     - ``floorplan_outline.tcl`` after the technology LEF and the copy
     - 0.2 s
   * - Four ``psr_lane`` instances
     - ``tests/top_lane_count_fault.sh``
     - ``u_lane3`` removed from a copy of ``2_1_floorplan.odb``
     - The flow's macro placement step (``do-2_2_floorplan_macro``) in a
       scratch work folder
     - 18 s
   * - Scan clocks through buffers and clock gates only
     - ``tests/top_scan_clock_fault.sh``
     - An ``INVx2_ASAP7_75t_L`` inserted in the clock of the first scan flop
       of a copy of ``3_2_place_iop.odb``
     - ``place_global.tcl`` on the copy
     - 1.7 s

What the three printed, in the same order::

   Error: outline.tcl, 3 psr_lane has no abstract loaded
   Error: macro_place.tcl, 6 expected 4 psr_lane instances, found 3
   Error: stitch.tcl, 2 scan: u_cfg_engine.command_address\[0\]$_DFFE_PP_ is clocked through INVx2_ASAP7_75t_L

Each test was also run once from a scratch copy of the flow scripts in which
its error had been replaced by a message or, for the scan check, by tracing
on through the cell. All three then printed ``MISSED``. Without its check the
outline script stops on ``invalid command name "NULL"``, and the macro script
on the next check, ``u_lane3 is not a psr_lane instance``. The scan stitch
without its check put the flop with the inverted clock on a ``core_clk``
chain and finished (679, 679 and 429 flops on chains 16 to 18).

The missing abstract never reaches the outline in the flow
-----------------------------------------------------------

We first planted the stripped abstract in the flow itself, by running the
step that writes ``1_synth.odb`` in a scratch work folder with
``LANE_VIEWS`` on a folder that held the copy and the lane's Liberty files.
OpenROAD stopped there, at the link of the synthesized netlist::

   [WARNING ORD-2012] Liberty cell psr_lane has no LEF master.
   [ERROR ORD-2013] instance u_lane0 LEF master psr_lane not found.
   Error: synth_odb.tcl, 4 ORD-2013

So a top netlist with its four lanes and no abstract never gets to the
floorplan. The outline's own check is reached only by a netlist without
any ``psr_lane`` instance, which the lane count in the macro script would
also stop. We left the check in place as the outline's guard and run it
alone on a session that has read the technology LEF and the stripped copy.

Steps that were not run whole
-----------------------------

The scan stitch runs at the end of global placement, which takes about ten
minutes on the top, so its test sources ``place_global.tcl`` on the step's
input database instead of running the step. The stitch traces each flop's
clock through the netlist alone. Global placement added 1,310 buffers in the
base run, but none on a clock path: we traced the clock of all 1,787 scan
flops in ``3_2_place_iop.odb`` and in ``3_3_place_gp.odb``, and in both 554
come straight from a port and 1,233 through one clock gate. So the planted
inverter is what the step itself would find. The outline test likewise
sources its script outside the floorplan step, for the reason above.
