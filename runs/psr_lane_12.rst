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

Not yet finished when this record was written.
