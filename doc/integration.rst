Navarrete-PSR integration notes
===============================

``psr_top`` is one SR-MPLS Flexible Algorithm prefix-SID resolver serving four
packet pipes, in ASAP7 at 1.06 GHz (943 ps). The chip places it twice, once
for each resolver. It is a strip with a die of 948.1 x 159.3 um (core
943.8 x 155.0 um, 2.16 um inside the die) that lies between the header
parsers to the north and the label editors to the south. Inside, four copies
of the hardened lane ``psr_lane`` (``u_lane0`` to ``u_lane3``, west to east)
stand in a row, with the neighbor tables, the translate stages and the
configuration unit in a 46 um band below them. The routed resolver has
115,557 cells (*Own checks on the signed-off revision A*) and 52 SRAM macros (48 ``fakeram_256x64`` in the lanes and 4
``fakeram7_256x32`` in the top), and resolves one label per pipe per cycle
with a fixed latency of 11 cycles.

The function, the ports, the table and packet formats and the reset rules are
specified in *Navarrete-PSR interface*. The floorplan, the clocking and the
derivation of the sizes and budgets are in *Navarrete-PSR specification*.
Revision A of both levels passes sign-off (*Lane sign-off, second whole run*
and *Top sign-off, second and third runs*), and the figures below are from
those runs unless a table names another. Revision B is made by an ECO on
the routed revision A databases (*Navarrete-PSR specification*, section
Revision B, and *Revision B ECO*). The lane's revision B passes sign-off.
The top's revision B figures given here come from the ECO round's own
extraction, and its sign-off run is recorded in *Revision B ECO*.

Pins
----

The top's signal pins are on M5 on the north and south edges and on M4 on
the west and east edges, on the routing tracks. Every bus runs from bit 0 in
the direction given. Lane *k* stands 235.44 um east of lane *k* - 1, and a
lane's pins repeat at that offset. The places are those of the placed top in
*Top through placement*, which routing keeps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place and order
   * - north
     - ``lookupk_*`` (45 per pipe)
     - Straight above the lane pin that each one feeds, x 81.1 to 160.3 um
       over lane 0, west to east: ``valid``, ``label``, ``hash``, ``tag``.
   * - south
     - ``resultk_*`` for *k* = 0 to 2 (53 per pipe)
     - From 3 um east of lane *k*'s neighbor SRAM, 0.864 um apart (x 124.9
       to 169.9 um for pipe 0), west to east: ``valid``, ``label``,
       ``port``, ``neighbor``, ``action``, ``flags``, ``tag``.
   * - south
     - ``result3_*``
     - In the east reserve, x 908.0 to 942.9 um, 0.672 um apart, in the same
       order.
   * - south
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - Just west of lane *k*'s neighbor SRAM, pairs 1.728 um apart, from
       ``scan_out[4k+3]`` nearest the SRAM westward, each ``scan_in`` 0.864
       um west of its ``scan_out``.
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[16]``,
       ``scan_out[16]``, ``scan_in[17]``, ``scan_out[17]``
     - At the middle, from x 474.1 um eastward, 1.728 um apart, in that
       order.
   * - south
     - ``scan_in[18]``, ``scan_out[18]``
     - West end, x 4.0 and 4.86 um.
   * - west
     - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``,
       ``cfg_out_last``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_in_valid``,
       ``cfg_in_ready``, ``cfg_in_last``, ``cfg_in_data``
     - Within the band, south to north in that order, y 3.2 to 42.0 um,
       0.288 um apart.

Revision B moves the 106 pins of ``result2_*`` and ``result3_*`` to the east
edge, on M4 within the band. Pipe 2's bits come first and then pipe 3's,
south to north, each pipe in the order that it has on the south edge, from
y 3.2 to 43.5 um and 0.384 um apart. Every other pin keeps its place, and
the sign-off configuration of revision B holds them to revision A's shapes
and order.

The lane's hand-off views are needed only to time or check the top with its
lanes. Its ``lookup_*`` pins are on the north edge and all its other pins on
the south edge, on M5. They do not move in revision B.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's own registers,
not from the clock pin. An input budget is the part of the cycle that the chip
may spend before the port, and an output budget the part that it needs after
it. Every minimum delay is 0. Sign-off models every input, clocks and resets
included, as driven by ``BUFx2_ASAP7_75t_L`` and every output as loaded with
5 fF. A stronger load or a weaker driver than that is outside what was signed
off.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Clock
     - Revision A
     - Revision B
   * - ``lookupk_*`` in
     - ``core_clk``
     - 377 ps (40%)
     - 472 ps (50%)
   * - ``resultk_*`` out
     - ``core_clk``
     - 377 ps (40%)
     - 472 ps (50%)
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``, ``cfg_out_ready``
       in, and ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``,
       ``cfg_out_last`` out
     - ``cfg_clk``
     - 900 ps (45%)
     - 900 ps
   * - ``scan_in``, ``scan_out``, shift mode
     - ``core_clk`` (chains 0 to 17), ``cfg_clk`` (chain 18)
     - 2.0 ns of 10 ns
     - 2.0 ns of 10 ns
   * - ``scan_in``, ``scan_out``, functional mode
     - as above
     - 400 ps
     - 400 ps
   * - ``core_rst_n``, ``cfg_rst_n`` in
     - asynchronous
     - none outside, and at most 943 ps inside to the first synchronizer
       stages
     - as revision A

``scan_en`` is a static input: held at 0 in functional mode and at 1 in shift
mode. The lookup and result ports have no handshake. In shift mode the
functional ports keep their functional budgets. The top's registers on port
paths are clocked within 18.8 ps of the mean arrival at SS, against a limit
of 47.2 ps.

.. list-table:: Lane ports (``core_clk`` only)
   :header-rows: 1

   * - Ports
     - Revision A
     - Revision B
   * - ``lookup_*`` in
     - 450 ps
     - 545 ps
   * - ``member_*`` out
     - 500 ps
     - 500 ps
   * - ``cfg_req_*`` in, ``cfg_rsp_*`` out
     - 400 ps
     - 400 ps
   * - ``core_rst_n`` in (already synchronous)
     - 500 ps
     - 500 ps
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out
     - 400 ps, 2.0 ns in shift mode
     - as revision A

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Drives
   * - ``core_clk``
     - south edge, middle
     - 943 ps (1.06 GHz)
     - lanes, neighbor tables, translate, configuration engine
   * - ``cfg_clk``
     - west edge, in the band
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
     - configuration port registers and the ``cfg_clk`` side of the FIFOs
   * - shift mode
     - both clock pins
     - 10 ns (100 MHz)
     - every scan flop, with ``scan_en`` at 1

Setup uncertainty is 28 ps and hold uncertainty 8 ps. Across both levels,
flat over all 18,714 ``core_clk`` flops, the latest clock arrival is 557.4 ps
and the skew 54.8 ps at SS (423.4 and 40.9 ps at TT, 347.4 and 34.1 ps at FF),
against limits of 595 ps and 100 ps (*Own checks on the signed-off revision
A*). The mean arrival at the top's own registers is 500.4 ps at SS (*Top
sign-off, second and third runs*). Revision B may not change the clock tree,
and its sign-off configuration holds the tree to revision A's.

Resets
------

``core_rst_n`` (south edge, middle) and ``cfg_rst_n`` (west edge) are
asynchronous and active low, and are synchronized inside. Each must be held
low for at least 16 ``cfg_clk`` and 34 ``core_clk`` cycles (about 32 ns) with
both clocks running. A shorter pulse is not supported.

Table contents survive both resets, but a core reset can cut a write between
the four copies, and it clears the range entries' valid bits. After a core
reset the host must wait for ``cfg_in_ready`` and then reload every table:
range entries, SID table, member table and neighbor tables. Lookups go on
during a configuration reset alone. The full rules are in *Navarrete-PSR
interface*, section Resets.

Scan
----

Every flop is a scan flop on one of 19 chains, and no chain mixes clock
domains. A chain runs from each flop's ``QN`` to the next one's ``SI``, so
the data inverts at every flop. The chains follow the clock tree: once the
tree is built, each clock's tree is walked from its port, depth first, and
the flops are taken leaf by leaf, so that neighbors on a chain mostly share a
leaf and see little skew in shift. The walk is cut into chains of equal
length on the same scan ports as before. At the top each chain is then turned
to end on its flop nearest ``scan_out``, which has a buffer of its own towards
the port. The order is in the final netlist, and an ATPG tool should read it
from there. ``scan_en`` is also the test enable of every clock gate, so every
gated clock runs during shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - ``scan_in[4k]`` to ``scan_out[4k]``
     - lane *k*, ``core_clk``
     - 1,096
   * - ``scan_in[4k+3:4k+1]`` to ``scan_out[4k+3:4k+1]``
     - lane *k*, ``core_clk``
     - 1,097
   * - ``scan_in[16]``, ``scan_in[17]``
     - top, ``core_clk``
     - 683
   * - ``scan_in[18]``
     - top, ``cfg_clk``
     - 429

The scan shift simulation of the routed top with its lanes flat shifts 2,233
bits through each of the 19 chains at 10 ns (*Own checks on the signed-off
revision A*). The revision B ECO adds no flop, so the chains stay as they
are. Release 1.2 keeps every lane's 4,387 flops (the lane sign-off's register
count, ``runs/psr_lane_12.rst``), so the lane's chains keep these lengths;
each lane chain's ``scan_out`` now leaves its end flop through a buffer of
its own or straight into its port's buffer.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Signals use M1 to M7 in the top and
M1 to M6 in the lane, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layers
     - Top
     - Lane
   * - M1, M2
     - rails on the rows
     - rails on the rows
   * - M5, M6
     - straps over the band and the row strip, 2.7 um pitch
     - straps, 2.7 um pitch, of which the M6 ones are the lane's supply pins
   * - M7
     - straps 0.544 um wide at 5.4 um over the whole strip, landing on the
       lanes' M6 pins
     - none
   * - M8, M9
     - mesh, 2.0 um straps at 10.8 um (M8) and 7.2 um (M9)
     - none

The grid is fed from bumps. ``VDD`` and ``VSS`` bumps alternate on a 17.5 um
lattice of 54 x 8 bumps centered on the core, so each rail's bumps stand
35 um apart along both axes. A bump is a 16 um pad, and the top's supply pins
are the M9 strap pieces under each pad. Sign-off feeds the grid at three
points on every such piece, 1,608 points on ``VDD`` and 1,632 on ``VSS``, so
a bump map that differs from this lattice must be analyzed again.

The specification allows 3% of static drop per rail, and the two levels share
it because their drops add: 2.2% for the top, from the bumps to the lanes'
pins, and 0.8% for the lane behind its pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Revision A drop
     - Run
   * - ``psr_top``
     - 2.2%
     - 1.40% ``VDD``, 1.43% ``VSS`` at 335.6 mW
     - *Top sign-off, second and third runs*
   * - ``psr_lane``
     - 0.8%
     - 0.21% at 78.5 mW
     - *Lane sign-off, second whole run*
   * - both
     - 3%
     - 1.60% ``VDD``, 1.62% ``VSS``
     - *Own checks on the signed-off revision A*

The power figures are from the testbench's sustained workload at TT.

Hand-off views
--------------

``make handoff`` writes the views of both levels and both revisions into
``build/handoff/LEVEL/revA`` and ``build/handoff/LEVEL/revB``, from the final
database of each. The levels are ``psr_lane`` and ``psr_top``, and the files
carry the level's name in both revisions.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``LEVEL.gds``
     - The top's GDS holds the lanes' layout. The kit has no layout for the
       fakeram SRAMs, which stay empty cells in both levels.
   * - abstract
     - ``LEVEL.lef``
     - Pins, and obstructions over every layer that a level occupies. Supply
       pins on M9 (top) or M6 (lane).
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF, written from the revision's functional constraints
       with no driving cell on the clock pins. Shift mode has no view.
   * - netlist
     - ``LEVEL.v``
     - Routed, with the scan chains and the clock tree, without fill and
       taps. The top instantiates ``psr_lane`` and ``fakeram7_256x32``.
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ASAP7 has one extraction rule set, so the three are alike.
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints that sign-off reads for the revision.

The top's revision A sign-off read the lane's revision A views from the
lane's build, and revision B's the lane's revision B views.

The SDCs source the sign-off command's SDC procedures,
``/opt/signoff/sdc.tcl``, for ``at_mean_arrival``, which every port budget
uses. Where that file is absent
the SDC stops at its first line, so a user elsewhere must supply an
equivalent procedure. ``at_mean_arrival`` returns the clock with a
``-reference_pin`` at the register whose clock arrives nearest the mean of
all that clock's registers, at each loaded corner. It needs propagated
clocks (set ``clock_tree_built`` to 1 before reading the SDC), and its
arrivals are right only once the netlist and the parasitics are loaded. With
ideal clocks it returns the bare clock, and the budgets then count from the
ideal edge, which for the top is about 500 ps earlier at SS. Read in a flat
session of both levels, it chooses among the lanes' registers too, so the
reference differs from the top's own. OpenSTA can't unset or replace an
input delay that has a reference pin, and those procedures stop with an
error if a later command tries. For chip-level timing, the Liberty views give each
port's timing against the clock pin, insertion included, and need none of
this.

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
     - south edge, M5
     - east edge, M4
   * - RTL, other pins, outline, SRAM and lane places, clock tree, scan chains
     - as built
     - unchanged
   * - latency
     - 11 cycles
     - 11 cycles

Estimates
---------

The SRAM views are typical-only, and timing through an SRAM is therefore an
estimate. That covers the top's worst hold slack of +3.5 ps at FF, which ends
on a neighbor SRAM's write data pin. The SRAMs' share of the power, 71.9 of
the lane's 78.5 mW, also rests on those views with the specification's macro
figures added, so the drops above are estimates in that part. Revision B's
timing, drop and views will come from its own sign-off runs.
