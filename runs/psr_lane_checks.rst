Lane flow checks on bad inputs
==============================

The lane's flow stops on four kinds of fault: an SDC name that matches
nothing, an unconstrained endpoint or port, an illegal or overlapping macro,
and a supply pin that is unconnected or cut off from the grid. Each check was
run once on a bad input to see it fail. The runs were made at commit f5c857a
on the lane RTL with ``RANGE_ENTRIES`` at 48. The bad inputs were copies of
our own scripts in the build folder, so no committed file was changed.

Where the checks run
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Runs on
   * - SDC names that match nothing
     - ``flow/lib/check_constraints.tcl``
     - ``1_synth.odb`` and ``3_place.odb``, once for each mode
   * - Unconstrained endpoints and ports (``check_setup``)
     - ``flow/lib/check_constraints.tcl``
     - ``1_synth.odb`` and ``3_place.odb``, once for each mode
   * - Macros fixed, on grid, inside the core, apart by 2.16 um, in an orientation their LEF allows
     - ``flow/lib/macros.tcl`` (``check_macros``)
     - after macro placement
   * - Supply pins on a supply net and reached by the grid
     - ``flow/lib/power.tcl`` (``check_supplies``)
     - after the grid is built, and again after detailed placement

OpenSTA only warns when an SDC command names an object that does not exist,
so the constraint check reads the SDC under ``tee`` and fails on every
warning it gives. In shift mode OpenSTA takes an ICG's output for a constant
when its test enable is held at 1, which would leave the registers behind the
51 clock gates unclocked. The check therefore holds the gates' test enables
at 0 in its own session, after the SDC has been read, so that
``check_setup`` still sees those registers.

Faults and what the flow printed
--------------------------------

Member outputs left without a budget. We narrowed the two
``set_output_delay`` lines of ``member_*`` in a copy of the functional SDC to
``member_valid`` and ran the check on the placed lane
(``CHECK_SDC=<copy> CHECK_MODE=func``)::

   FAIL func check_setup: Warning: There are 42 output ports missing set_output_delay.
   FAIL func check_setup: Warning: There are 42 unconstrained endpoints.
   Error: check_constraints.tcl, 47 check_constraints: 2 problems in func mode on 3_place.odb

A misspelt port. In another copy ``cfg_rsp_*`` became ``cfg_resp_*``::

   FAIL func SDC: [WARNING STA-0366] port 'cfg_resp_*' not found.
   FAIL func SDC: [WARNING STA-0366] port 'cfg_resp_*' not found.
   FAIL func check_setup: Warning: There are 65 output ports missing set_output_delay.
   FAIL func check_setup: Warning: There are 65 unconstrained endpoints.

Macros too close. A copy of ``floorplan_macros.tcl`` put the west middle
column 1 um from the outer one
(``make psr_lane-floorplan FLOW_VARIANT=fault_macro MACRO_PLACEMENT_TCL=<copy>``)::

   FAIL macro: u_member_table.g_bank\[0\].u_sram.u_macro and u_sid_table.g_bank\[1\].u_sram.u_macro overlap or stand closer than 2.16 um
   FAIL macro: u_member_table.g_bank\[2\].u_sram.u_macro and u_sid_table.g_bank\[5\].u_sram.u_macro overlap or stand closer than 2.16 um
   Error: macro_place.tcl, 8 check_macros: 2 problems

Two further trials showed that ``place_macro`` itself refuses a macro on top
of another (MPL-0041) or outside the core (MPL-0034), so those faults stop
the floorplan before our check is reached.

SRAMs cut off from the grid. A copy of ``floorplan_pdn.tcl`` without the SRAM
grid, which joins the macros' M4 supply bars to the M5 straps
(``make psr_lane-floorplan FLOW_VARIANT=fault_supply PDN_TCL=<copy>``)::

   [WARNING PSM-0039] Unconnected instance u_member_table.g_bank\[2\].u_sram.u_macro/VDD at location (10.520um, 23.328um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL supply: VDD: PSM-0069
   FAIL supply: VSS: PSM-0069
   Error: pdn.tcl, 9 check_supplies: 2 problems

All 24 supply pins of the 12 SRAMs were reported. Leaving out the SRAM
grid's ``add_pdn_connect`` alone makes pdngen stop on its own (PDN-0233).

Unconnected supply pins. A copy of ``floorplan_pdn.tcl`` limited the VSS
connection rule to the SRAMs (``-inst_pattern {.*u_macro}``)
(``make psr_lane-floorplan FLOW_VARIANT=fault_connect PDN_TCL=<copy>``).
pdngen built the grid, and ``check_power_grid`` passed on both nets, because
a pin that is on no net is not part of either. The pin loop of our check
found them::

   [INFO PSM-0040] All shapes on net VSS are connected.
   FAIL supply: _19265_/VSS is unconnected
   FAIL supply: _19266_/VSS is unconnected
   Error: pdn.tcl, 9 check_supplies: 24187 problems

The same check runs after detailed placement, behind a ``global_connect``,
so that buffers added by placement are held to it too. Leaving out the VSS
rule altogether makes pdngen stop on its own (PDN-1004).

Every make above ended with a non-zero status, and the stage's database was
not written or was removed.
