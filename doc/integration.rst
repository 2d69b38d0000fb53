Navarrete-PSR integration notes
===============================

``psr_top`` is one SR-MPLS Flexible Algorithm prefix-SID resolver serving four
packet pipes, in ASAP7 at 1.06 GHz (943 ps). The chip places it twice, once
for each resolver. It is a strip of about 930 x 156 um that lies between the
header parsers to the north and the label editors to the south. Inside, four
copies of the hardened lane ``psr_lane`` stand in a row, with the neighbor
tables, the translate stages and the configuration unit in a band below them.
It contains about 110,000 cells and 52 SRAM macros (48 ``fakeram_256x64`` in
the lanes and 4 ``fakeram7_256x32`` in the top), and resolves one label per
pipe per cycle with a fixed latency of 11 cycles.

The function, the ports, the table and packet formats and the reset rules are
specified in *Navarrete-PSR interface*. The floorplan, the clocking and the
derivation of the sizes and budgets below are in *Navarrete-PSR
specification*. No layout has been built yet, and every size, delay and power
figure here is planned or estimated.

Views
-----

Each level's views are built by make from a clean checkout. The view targets
are planned and do not exist yet. They will write into the level's results
folder, ``build/LEVEL/results/asap7/LEVEL/base/``, from which the top's flow
reads the lane's abstract and timing views.

.. list-table::
   :header-rows: 1

   * - View
     - File (planned)
     - Notes
   * - layout
     - ``LEVEL.gds``
     - the routed level
   * - abstract
     - ``LEVEL.lef``
     - pins, obstructions, M6 (lane) or M9 (top) supply pins
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - one corner per session, written from constraints with no driving cell
       on the clock port, which the timing model would otherwise count into
       every arc
   * - netlist
     - ``LEVEL.v``
     - routed, with scan chains and clock tree
   * - parasitics
     - ``LEVEL.spef``
     - ASAP7 has one RC set
   * - constraints
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - one file per mode, kept in the repository

``make psr_lane-views`` and ``make psr_top-views`` are the planned targets.
Revision B's views come from its own ECO run on the routed revision A
database, under the level names ``psr_lane_revb`` and ``psr_top_revb``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Notes
   * - ``core_clk``
     - south edge, middle
     - 943 ps (1.06 GHz)
     - lanes, neighbor tables, translate, configuration engine
   * - ``cfg_clk``
     - west edge
     - 2.0 ns (500 MHz)
     - asynchronous to ``core_clk``, configuration ports only
   * - shift mode
     - both clock pins
     - 10 ns (100 MHz)
     - scan shift, with ``scan_en`` at 1

Setup uncertainty is 28 ps and hold uncertainty 8 ps. The planned insertion
delay of ``core_clk`` is about 550 ps (limit 595 ps), and its skew is at most
100 ps across every register of both levels.

Resets
------

``core_rst_n`` (south edge, middle) and ``cfg_rst_n`` (west edge) are
asynchronous and active low. They are synchronized inside. Each must be held
low for at least 32 ns with both clocks running (16 ``cfg_clk`` and 34
``core_clk`` cycles). A shorter pulse is not supported.

Table contents survive both resets, but a core reset can cut a write between
the four copies, and it clears the range entries' valid bits. After a core
reset the host must wait for ``cfg_in_ready`` and then reload every table:
range entries, SID table, member table and neighbor tables. Lookups go on
during a configuration reset alone. The full rules are in *Navarrete-PSR
interface*, section Resets.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's port
registers. The inputs are modelled as driven by ``BUFx2_ASAP7_75t_L`` and the
outputs as loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block, revision A
     - Revision B
   * - ``lookupk_*`` in
     - north, above lane *k*
     - ``core_clk``
     - 377 ps
     - 472 ps
   * - ``resultk_*`` out
     - south, below lane *k*
     - ``core_clk``
     - 377 ps
     - 472 ps, pipes 2 and 3 on the east edge
   * - ``cfg_in_*`` in, ``cfg_out_*`` out
     - west
     - ``cfg_clk``
     - 900 ps
     - 900 ps
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - south
     - shift mode
     - 2.0 ns (planned)
     - 2.0 ns (planned)

The lookup and result ports have no handshake. Their timing and widths are in
*Navarrete-PSR interface*, section Top ports.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top's power pins are on M9, where
its M8 and M9 mesh is fed. The lane's pins are its M6 straps, which the top
picks up with M7 straps. Signals use M1 to M7 in the top, and M8 and M9
carry power only.

The bumps of each rail are planned about 35 um apart over the lane row, and
sign-off feeds each bump across its pad rather than at one point. The lane row
draws about 3.1 W/mm2 against about 2 W/mm2 for the strip as a whole. The 3%
static drop is shared as 2.2% in the top and 0.8% in the lane. The estimated
power is about 300 mW per resolver, of which 150 mW is SRAM (3 mW per 256x64
macro and 1.5 mW per 256x32 macro).

Scan
----

All flops are on 19 scan chains, and no chain mixes clock domains. Shift mode
drives both clock pins at 10 ns with ``scan_en`` at 1. ``scan_en`` is also
the test enable of every clock gate, so every gated clock runs during shift.
In functional mode ``scan_en`` must be held at 0.

.. list-table::
   :header-rows: 1

   * - Chain bits
     - Domain
     - Length
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - lane *k*, ``core_clk``
     - 1,084 to 1,085 flops each at 48 range entries
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - top, ``core_clk``
     - set at stitching
   * - ``scan_in[18]``, ``scan_out[18]``
     - top, ``cfg_clk``
     - set at stitching

The chains are stitched by placement, and their order is in the final
netlist.

Revisions A and B
-----------------

Revision A closes first and both are delivered. Revision B waits on the chip
floorplan's approval by the parser and editor owners.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - lookup input budget
     - 377 ps (40%)
     - 472 ps (50%)
   * - result output budget
     - 377 ps (40%)
     - 472 ps (50%)
   * - ``result2_*``, ``result3_*`` pins
     - south edge, below lanes 2 and 3
     - east edge
   * - other pins, outline, SRAM places, clock tree
     - as built
     - unchanged
   * - latency
     - 11 cycles
     - 11 cycles, or 12 if a result register is added (none planned)

Revision B is an ECO on each level's routed revision A database. At most 2%
of each level's instances are added or moved, and any added flop joins an
existing clock leaf and scan chain.

Estimates
---------

The SRAM views are typical-only, and every timing figure that includes an
SRAM access is an estimate. The lane outline is set again from the first
placed cell area, and the strip's size follows it. The cell counts, the power,
the bump pitch, the clock insertion split and the revision B result path delay
are planned figures, to be replaced by the first sign-off run's.
