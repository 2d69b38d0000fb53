Release 1.2 lane, working build
===============================

The lane rebuilt from synthesis on the grouped read-back chosen in
``runs/psr_lane_variants.rst``, in the working build, by ``make
psr_lane-views psr_lane-revb-views NUM_CORES=8`` at commit 952c4b0's RTL and
flow. Release 1.1's figures are from its working build's lane (commit
e8bd7e6's lane stages), read with the same probes.

Through global route
--------------------

Synthesis, floorplan and placement equal the G8n variant's run at 4 threads:
the same entry half-perimeter after global placement (84.2 um, 58.6 to
104.6) and the same placed margins.

.. list-table:: Release 1.1 against 1.2, lane through global route, SS
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Entry half-perimeter after global placement, mean
     - 113.6 um
     - 84.2 um
   * - Read-back / range compare slack at placement
     - +106.0 / +60.9 ps
     - +95.9 / +50.0 ps
   * - Hold buffers inserted by the clock tree stage (``RSZ-0032``)
     - 566
     - 529
   * - Entry trees' mean sink wire (``CTS-0101``)
     - 44.7 um
     - 30.6 um
   * - Global route wire, overflow
     - 325,169 um, 0
     - 285,281 um, 0
   * - Read-back / range compare slack at global route
     - +45.9 / +10.8 ps
     - +57.1 / +37.7 ps
   * - Core cells at global route
     - 22,040
     - 22,081

The global route figures come from ``scripts/probes/range_margins.tcl``::

   MARGIN 5_1_grt readback slack 57.1 ps: u_range_table.read_select[18]$_DFF_P_/QN -> u_config.cfg_rsp_data[49]$_SDFF_PN0_/D
   MARGIN 5_1_grt compare slack 37.7 ps: request_label[5]$_DFF_P_/QN -> u_range_table.hit[18]$_DFF_P_/D
   MARGIN 5_1_grt lane slack 37.7 ps: request_label[5]$_DFF_P_/QN -> u_range_table.hit[18]$_DFF_P_/D
   MARGIN 5_1_grt core cells 22081

The clock tree stage
--------------------

Each chain's ``scan_out`` branch now gets a buffer of its own before the
scan order walk, and the stage checks that every signal input has a
driver::

   scan_ends: chain 0's scan_out branch leaves request_label\[3\]$_DFF_P_ on a buffer of its own; the port's old net had 0 other loads
   scan_ends: chain 1's end flop request_hash\[1\]$_DFF_P_ feeds its port's buffer directly
   scan_ends: chain 2's end flop request_hash\[9\]$_DFF_P_ feeds its port's buffer directly
   scan_ends: chain 3's scan_out branch leaves request_tag\[3\]$_DFF_P_ on a buffer of its own; the port's old net had 0 other loads
   feed_gate_nearer_root: u_config.u_command_gate.u_icg from clknet_leaf_12_core_clk to clknet_1_0__leaf_core_clk, 49.5 um from its driver
   scan_ends: every signal input has a driver
   [INFO RSZ-0032] Inserted 529 hold buffers.

The check was first placed before the SRAM clocks are attached again, and it
stopped the stage on the 12 SRAM clock pins that the step had taken off the
tree; it now runs after them. ``tests/lane_scan_ends_fault.sh`` leaves one
inverter input without a driver in a copy of the clock tree database, and
the step's scan-end part stops on it::

   Error: steps.tcl, 7 scan_ends: 1 inputs without a driver: _19097_/A
   caught: the lane's scan-end steps stop on the undriven input _19097_/A

Hold buffers and the command register's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the variant's placement, the clock tree stage first inserted 681 hold
buffers, against 566 in release 1.1 and a target of 650. Counted by input
port on the two clock tree databases (a probe run by hand, following each
port's hold chain), the growth was on the configuration inputs:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Release 1.1
     - G8n, gate on its leaf
     - G8n, gate one stage nearer the root
   * - ``cfg_req_data``
     - 189
     - 283
     - 139
   * - ``cfg_req_address``
     - 29
     - 50
     - 28
   * - ``cfg_req_command``
     - 6
     - 13
     - 5
   * - ``lookup_label``, ``lookup_hash``, ``lookup_tag``
     - 74, 74, 40
     - 69, 74, 39
     - 66, 71, 37
   * - all hold buffers of the stage
     - 566
     - 681
     - 529

The port budgets count from the register nearest the mean clock arrival,
which is a range entry's (``u_range_table.g_entry[13].last[3]`` in the
variant). The configuration inputs are captured by the command register
behind its clock gate, whose gated tree hangs from a leaf of the ungated
tree. At FF the variant's command register was clocked 25.8 ps after the
reference register, against 19.5 ps in release 1.1: the entries' gated
trees are shorter, so the mean came earlier, and the command tree did not.
Each ``BUFx2`` adds about 10 ps, so most of the 64 data inputs took one more
buffer, and about four in all. Feeding the command gate from the tree's
second stage (``feed_gate_nearer_root`` in ``flow/lib/clock_tree.tcl``,
called by the lane's hook) clocks that register about one stage earlier.
The stage then reported the same worst setup slack after repair (+13.90 ps
at placement parasitics) and hold above its margin, and inserted 529
buffers, 9 of them at SRAM pins. The rebuild's stage gave the same lines.

Detailed route and after
------------------------

The detailed route ran at 8 threads with two probes of 2 threads beside it
for its first minutes, so the machine was not quite quiet. From
``5_2_route.log`` (violations after each iteration; the router's own CPU and
wall time, ``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Release 1.0: violations, CPU, wall
     - Release 1.1: violations, CPU, wall
     - Release 1.2: violations, CPU, wall
   * - 0
     - 9,610, 2 h 38, 20 min
     - 11,571, 3 h 33, 27 min
     - 8,947, 2 h 40, 21 min
   * - 1
     - 1,501, 3 h 46, 29 min
     - 2,151, 5 h 56, 45 min
     - 1,337, 3 h 39, 28 min
   * - 2
     - 1,064, 3 h 12, 25 min
     - 1,796, 4 h 56, 39 min
     - 991, 2 h 47, 22 min
   * - 3
     - 41, 2 h 06, 16 min
     - 96, 3 h 25, 26 min
     - 29, 2 h 01, 16 min
   * - 4 to 6
     - 6, 2, 2
     - 3, 3, 3
     - 7, 7, 0 (the last 1 h 02 CPU, 8 min)
   * - whole route
     - 12 h 24 CPU, 1 h 41 wall
     - 20 h 31 CPU, 3 h 01 wall
     - 12 h 14 CPU, 1 h 38 wall (1 h 41 min for the step)

The route is back to release 1.0's: the same CPU time and the same wall
time, over the target of 1 h 30 min. Release 1.0's release run routed its
lane in about 55 min on a quiet machine; this route's quiet figure is the
release run's to give.

The routed lane has 240,516 um of signal wire (release 1.1: 278,244 um;
target at most 250,000 um), no router or sign-off DRC violation, and its ECO
round on the routed database changed nothing (``eco: 0 Vt swaps for
setup``, start and end slow setup 45.0 ps). Revision B's round changed
nothing either and wrote a database byte for byte equal to revision A's;
under revision B's 545 ps lookup budget the worst path from the lookup pins
keeps +173.6 ps at SS, against +269.2 ps under revision A's 450 ps
(``scripts/probes/lookup_slack.tcl``).

The lane's first sign-off run
-----------------------------

``make signoff-psr_lane-verdict NUM_CORES=8``, beside the top's trial build
(below)::

   SIGNOFF FAIL psr_lane (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that reads the final netlist stopped on one defect of the flow::

   error run: yosys exited with 1: .../layout/final.v:76993: ERROR: Cannot add cell `\scan_out_branch_0' because a signal with the same name was already created at .../layout/final.v:2144
   fail SS: 2 of 22570 loaded nets have no or partial parasitics (unrouted or open?): scan_out_branch_3, scan_out_branch_0

``separate_scan_outs`` named each new buffer and its net alike. At the top
the chain-end turn that follows removes those buffers again, so the clash
never reached a netlist there; in the lane it stayed. Commit a94c845 names
the buffer ``scan_out_branch_buffer_N``. The clock tree stage run again with
it, from the same placement in a folder of its own, has no instance that
shares a net's name (read from its database) and gives the same lines,
529 hold buffers among them. The lane was not routed again this session.

``record`` failed on three items: power was not measured (above), and setup
and wire differ from release 1.1's row of ``runs/signoff.csv`` (0.043968
against 0.016516 ns, 240,516 against 278,244 um), as a rebuilt release
does; the release run records its own row. The other 20 checks passed,
``drc``, ``lvs``, ``routing``, ``slack``, ``electrical``, ``clocks``,
``mutants`` among them. Its figures, against release 1.1's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, this run
   * - Placed cells / cell area
     - 22,042 / 3,670.8 um2
     - 22,083 / 3,663.7 um2
   * - Hold buffers (``scripts/probes/hold_targets.tcl``, final database)
     - 585
     - 574
   * - Setup at SS
     - +16.5 ps
     - +44.0 ps
   * - Hold at SS / FF
     - +26.0 / +8.4 ps
     - +28.4 / +4.9 ps
   * - Clock skew, clock slew
     - 43.4 ps, 45.3 ps
     - 68.4 ps, 28.3 ps
   * - Signal wire
     - 278,244 um
     - 240,516 um
   * - Power at the workload
     - 78.70 mW
     - not measured (the netlist defect above)

Two figures need work before the release run. The lane's skew grew with
the command register's earlier clock. And its worst hold at FF, +4.9 ps,
runs from the command register into an SRAM's write data
(``u_config.data[55]`` to ``u_sid_table.g_bank[5]``, ``wd_in[55]``): the
register now launches about one stage earlier, and the SRAM's 50 ps hold
took what the clock tree stage's 15 ps margin had left after routing. Flat
timing at the top reads hold inside the lane 4 to 6 ps worse than the lane
alone, so this path could miss flat at FF.

The hold repair in the lane's ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/psr_lane/eco_hold.tcl`` repairs hold to 10 ps on the extracted wires
of the routed database, ahead of the setup swaps, and the lane's revision A
round now runs both (``psr_lane_eco_edits`` in the Makefile). A trial round
on this build's ``5_route.odb``, in a work folder of its own at 4 threads::

   eco: start fast setup 183.5 ps, hold 4.9 ps
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 0 Vt swaps for setup
   eco: checker over 4 pieces, 0 markers between touched and other nets, on 0 nets
   eco: end slow setup 45.0 ps, hold 32.4 ps
   eco: end fast setup 183.5 ps, hold 8.3 ps

Its router needed three attempts (4 and then 1 markers between touched and
other nets) before the checker found none. The round's final database was
not signed off: it carries the netlist defect above.

Rebuilt from the clock tree stage
---------------------------------

The working build's lane was built again from its clock tree stage with both
fixes (``make psr_lane-views NUM_CORES=8``, 2 h 05 min of wall time to the
views), with a trial top of 6 threads beside it for most of the detailed
route. The clock tree stage gave 529 hold buffers and no name clash. The
detailed route went iteration by iteration as before (8,947, 1,337, 991, 29,
7, 7, then 0 violations) and took::

   Elapsed time: 1:29:00[h:]min:sec. CPU time: user 39527.36 sys 579.84 (751%). Peak memory: 14830240KB.

that is 1 h 29 min wall and 11 h 08 min CPU, beside the top's route. The
ECO round (``flow/psr_lane/eco_hold.tcl``, then ``eco_setup.tcl``) needed
three routing attempts and ended::

   eco: end slow setup 45.0 ps, hold 32.4 ps
   eco: end fast setup 183.5 ps, hold 8.3 ps

``scripts/probes/hold_targets.tcl`` on the final database counts 582 hold
buffers (target at most 650): 132 reaching data inputs, 136 scan inputs, 12
lane outputs, 298 other cells, 4 and 5 of mixed reach.
``scripts/probes/clock_spread.tcl`` reads the flops' late arrival at SS
from 208.3 to 282.0 ps (spread 73.7 ps), as before the fixes.

Its whole sign-off run (``signoff run signoff/psr_lane.toml -j 4`` with its
own ``--out``, 31 min beside the landing checks and the top trial's
checks)::

   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.043966, recorded as 0.016516 (within 0.0189)
           fail wire_length_um: 2.4059e+05, recorded as 2.7824e+05 (within 5.56e+03)
   SIGNOFF FAIL psr_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which compares with release 1.1's row of
``runs/signoff.csv``: the setup slack and the wire moved beyond 2%, as
release 1.2 intends; a release run with ``--record`` renews the row. Its
figures: 22,091 placed cells, cell area 3,664.6 um², wire 240,590 um, setup
+43.97 ps at SS, hold +32.4 / +22.9 / +8.3 ps at SS / TT / FF, clock skew
68.5 ps, clock slew 28.3 ps, power at the workload **78.78 mW** (the SRAMs
71.93 mW, the clock 1.74 mW, leakage 1.62 mW). The power target of release
1.2 (at most 78.55 mW) is missed by 0.23 mW although the wire fell by 14%
against release 1.1 (78.70 mW); the next section reads why.

Power against the wire
----------------------

``scripts/probes/power_by_group.py`` groups each sign-off run's
``power/instances.tsv`` (TT, the workload); release 1.0's folder is the
lane run that passed at release 1.0 in the working build, release 1.1's the
lane run of its release run, release 1.2's the run above. The SRAMs draw
71.93 mW in all three (``macro_power_mw``); the rest, in mW:

.. list-table:: Lane power at the workload without the SRAMs, by group
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Other logic cells
     - 2.609
     - 2.838
     - 2.757
   * - Placement and repair buffers (``place*``)
     - 1.218 (1,383)
     - 1.121 (1,252)
     - 1.206 (1,089)
   * - Leaf buffers of the free-running tree (``clkbuf_leaf*``)
     - 0.965 (87)
     - 0.999 (90)
     - 1.077 (96)
   * - Other clock tree buffers (``clkbuf*``, mostly the gated trees)
     - 0.258
     - 0.264
     - 0.269
   * - Hold buffers
     - 0.141 (3,888)
     - 0.072 (585)
     - 0.070 (582)
   * - Range entry flops (3,552, clock-gated)
     - 0.111
     - 0.112
     - 0.111
   * - Registered read select (48 flops, release 1.1 on)
     - –
     - 0.064
     - 0.064
   * - Total of ``instances.tsv`` (SRAMs counted once)
     - 42.483
     - 42.700
     - 42.776

The wire that release 1.2 saved lies on nets that hardly switch in the
workload. ``scripts/probes/wire_by_group.py`` and a count by driver on the
two final databases give the clock nets below the 51 clock gates (drivers
``clkbuf*``) 21,702 um in release 1.1 and 12,548 um in release 1.2, and the
scan inputs' nets 43,144 and 26,127 um. In the workload the 3,552 entry
flops switch 0.0002 to 0.0003 mW in all three releases, so their gated
trees and data nets are nearly still, and the gated trees' buffers moved
from 0.264 to 0.269 mW with 42% less wire. The
switching power of the whole lane is 2.997 mW in release 1.1 and 3.002 mW in
release 1.2 (``switching_power_mw``). Where the lane grew is in the cells
that switch every cycle: the free-running tree ends in 96 leaf buffers
against 90 (0.078 mW more) and the placement buffers draw 0.085 mW more
though there are fewer of them; the other logic draws 0.081 mW less.
Against release 1.0 the lane draws 0.294 mW more at the workload: 0.148 mW
in other logic, 0.112 mW in the leaf buffers, 0.064 mW in the registered
read select, and 0.071 mW less in hold buffers.

So R1.2-4 of *Release 1.2 review* derives the power target from the wire
(0.22 mW per 36,774 um from release 1.0 to 1.1), but the wire and the
power moved for different reasons: release 1.1's extra power is the read
select's flops and the logic that switches with each lookup, not the
table's wire. Release 1.2 removed the wire and kept those, so the power
target of 78.55 mW stays missed by 0.23 mW. Meeting it would need less
power in the cells that switch each cycle, for example fewer leaf buffers
in the free-running tree (a clock tree setting, which moves skew and
insertion, so a rebuild from the clock tree stage and a new flat check),
which was not tried.

Still to run
------------

The lane again from its clock tree stage with both fixes, its revision B
round, both sign-off runs and the own checks; the release run does all of
them from an empty build.
