Navarrete-PSR specification
===========================

Navarrete-PSR turns the top MPLS label of each packet into a forwarding result
for four packet pipes of a provider router. It resolves SR-MPLS Flexible
Algorithm prefix SIDs. The label gives an algorithm and a prefix-SID index,
the index gives a group of ECMP members, the flow hash picks one member, and
that neighbor's own label block gives the outgoing label. The chip carries two
resolvers, and this design is one of them.

We build it in ASAP7 at 1.06 GHz (943 ps) as two levels. The lane partition
``psr_lane`` holds the range registers, the SID table and the member table of
one pipe. It is hardened once and placed four times in the top, as
``u_lane0`` to ``u_lane3`` from west to east. The top ``psr_top`` holds the
four neighbor SRGB tables, the translate stages, the result registers and the
configuration unit. Every lane resolves one label per core cycle, which gives
4 x 1.06 G = 4.24 G resolutions per second.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells (first estimate)
     - Placed cells, release 1.1
     - SRAM macros
   * - ``psr_lane``
     - ``u_lane0`` to ``u_lane3``
     - range registers, SID table (8 x ``fakeram_256x64``), member table
       (4 x ``fakeram_256x64``), lane pipeline, configuration agent, status
       counters
     - 24,000 each
     - about 22,000 each
     - 12 each
   * - ``psr_top``
     - one
     - four neighbor tables (``fakeram7_256x32``), translate and result
       stages, configuration FIFOs, engine and broadcast stages, reset
       synchronizers
     - 14,000
     - about 9,400
     - 4
   * - Resolver
     -
     -
     - about 110,000
     - about 97,600
     - 52

This page was written before the first layout, and its sizes, delays and
power figures are planned or estimated; the section `Estimates and
provisional sizes`_ lists which. The one exception is the column of placed
cells, which gives the recovered count of release 1.1 with ``RANGE_ENTRIES``
at 48, its largest accepted value: 22,042 cells a lane and 9,407 in the top,
97,575 in all, from the routed revision A databases of release 1.1's working
build (the README's table *Release 1.0 against 1.1*). Release 1.0
placed 115,572 cells, of which 17,237 were hold buffers; release 1.1 orders
the scan chains along the clock tree, and the repair then needs 2,940 in
all. The resolver stays below the first estimate by about 12,000 cells, and
nothing is added to reach it.

Function
--------

A lookup passes through four tables in turn. The label is compared with every
valid range entry, and the lowest-numbered entry that holds it gives the
algorithm and the prefix-SID index. The SID entry at that algorithm and index
gives a member base, a slot count and a label action. The flow hash is scaled
onto the slot count to pick one member slot, which gives the neighbor and the
egress port. A weight is simply the number of slots that a member fills.
In the top, the neighbor's SRGB block for the algorithm gives the outgoing
label as block base plus index, and the result is flagged when the index
falls outside that block.

The host writes and reads the tables with packets on a 64-bit valid/ready
channel in ``cfg_clk``. Every write goes to all four copies of a table, and a
read names one lane's copy. Because the SRAMs are single-port, a
configuration access takes a bank only in a cycle in which no lookup needs
it. After 16 cycles of waiting it takes the bank anyway, and the one lookup
that needed the bank leaves on time with the busy flag.

The table and packet formats, the result flags and the order in which they
are decided, the busy rules, and the outcome wherever a lookup, a write and a
reset meet are all given in *Navarrete-PSR interface* (sections Function,
Tables, Configuration packets, Where requests meet and Resets). That document
is binding and the testbench is written from it. This page does not repeat
its rules.

Range entries
~~~~~~~~~~~~~

The number of range entries per lane, ``RANGE_ENTRIES``, moves the lane's size
more than anything else. Each entry holds a valid bit, two 20-bit labels,
the 2-bit algorithm, the 10-bit difference of start index and base, and the
21-bit last label that still gives an index of at most 1,023, so that the
compare stage, not the index add, finds an index out of range. Each entry
has two 20-bit compares and a third against its last label. We planned 32
entries and accept 16 to 48.

Trial synthesis put the lane at 9,649, 14,450 and 19,232 cells for 16, 32 and
48 entries (flat Yosys to ASAP7 LVT), and the placed lane at 11,058, 16,254
and 20,216 cells (*Lane through placement*). Every value is below the
24,000-cell estimate, so we chose 48, the nearest. The lane stays about
3,000 cells under the estimate, and nothing is added to reach it. The status
word returns the value to the host.

Pipeline
--------

A lookup on the top's lookup ports in cycle *n* is sampled at the end of that
cycle by the lane's request register. We call that rising edge 0, and edge *k*
is the edge that ends cycle *n* + *k*. The result register is loaded at edge
10, and the result is on the result ports during cycle *n* + 11, whatever the
outcome. Request to result may take at most 12 cycles, because each packet
pipe carries the header beside the lookup in a fixed delay line. We use 11 and hold the twelfth in reserve for a register
that revision B may need.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Work in the cycle that ends at the edge
     - Sampled by
   * - 0
     - lane
     - lookup pins, fed by the top's port buffers
     - request register
   * - 1
     - lane
     - ``RANGE_ENTRIES`` x 2 compares of 20 bits
     - hit vector register
   * - 2
     - lane
     - priority select of the lowest hit, one-hot mux of algorithm, offset
       and the out-of-range bit, range write race check
     - selected entry register
   * - 3
     - lane
     - 10-bit index add, SID word address, bank decode, arbitration with
       configuration
     - the SID bank's own inputs
   * - 4
     - lane
     - SID read, 16:1 mux over eight banks and two entries per word
     - raw entry register
   * - 5
     - lane
     - SEC-DED syndrome, correction and field decode
     - decoded entry register
   * - 6
     - lane
     - ``hash x count`` fused with the member base add, slot range check
     - member address register
   * - 7
     - lane
     - member bank decode and arbitration
     - the member bank's own inputs
   * - 8
     - lane
     - member read, 4:1 bank and 4:1 slot mux
     - lane output register (``member_*``)
   * - 9
     - top
     - lane output pins to the neighbor table's arbitration mux
     - the neighbor SRAM's own inputs (``{neighbor, algorithm}``)
   * - 10
     - top
     - neighbor read, base plus index, block check, action
     - result register

The three table reads depend on each other, and each gets a cycle of its own
after the edge at which its SRAM samples the address (edges 3, 7 and 9). The
crossing from lane to top costs no register. The lookup reaches the lane's
request register straight from the top's port buffers, and the neighbor SRAM
samples its address straight from the lane's output pins. The SRAM's
clock-to-output is 218 ps in its typical-only view, and we time it with a 10%
derate. Every cycle figure below that includes an SRAM read or setup is
therefore an estimate.

The range compare and the priority select are the widest logic in the lane
and sit right behind the request register. Together we estimate them at about
800 ps at SS before wire and derate, against 915 ps of cycle after the 28 ps
setup uncertainty. That leaves nothing for clock-to-output, setup, the wire
across the entries and the 5% derate, and we register the hit vector between
them. As a consequence each range entry is read twice, by the compare and a
cycle later by the select. A write between the two reads is caught by the
range write race rule (*Navarrete-PSR interface*, section Where requests
meet).

A range read-back takes two cycles after the command register loads the
address. The first decodes the address into a one-hot entry select and
registers it. In the second, the selected entry's word passes a one-hot mux,
the 10-bit start add and the response select. The mux runs in six groups of
eight neighbouring entries, each group a module of its own
(``psr_range_readback_group``) that the lane's synthesis keeps, and the six
group words are ORed at the response register. Written flat, the mux let
synthesis pair each entry with different entries in each of the 53 bits' OR
trees, and the placer spread each entry's 75 registers toward those trees; in
groups, the first levels of every bit's tree take the same neighbours. The
group takes the words and the selects inverted, as the library's scan flops
give them, so that no inverter stands at its edge. At global placement an
entry's registers span 84.2 um of half-perimeter on average, against 113.6 um
with the flat mux (``runs/psr_lane_variants.rst``). No placement region is
used for the range table: it is about four fifths of the lane's cell area, so
a region sized at the lane's utilization covers nearly the whole spine.

The SID address has no register of its own. A separate one would have put the
result register at edge 11, using the whole budget and leaving no cycle for
revision B (finding R1 of *Navarrete-PSR design review*). The SID macro
therefore samples the index add directly and closes cycle 3, which carries the
index add, the bank decode, the arbitration and the SRAM's 50 ps address
setup. We estimate that
at about 700 ps with the SRAM's early clock. The member bank keeps its address
register at edge 6, because that cycle already holds a 16 x 7-bit multiply and
the member banks stand in the outer columns, farthest from the spine.

No stage stalls. Each lane takes a lookup in every cycle, and a flagged or busy
lookup still leaves on time. The four pipes give 4.0 results per cycle. The
testbench's sustained workload will measure this as resolutions per cycle.

Floorplan
---------

Lane
~~~~

The lane core is about 221 x 100 um (2.2:1). Its 12 SRAMs (16.72 x 42 um, all
139 signal pins on one long edge, on M4) stand in three columns on each side,
two high, flush with the north and south core edges. That leaves one 16 um
channel between the two rows of macros (100 - 2 x 42 um) with whole rows and
their tap cells, and no thin slivers of rows along the edges. Every macro's
pins face the central spine, and the east side's macros are mirrored to do
so. The SID banks take the inner and middle columns and the member banks the
outer ones. We put the SID banks nearer the spine because their address comes
straight from the index add, while the member address is registered at edge 6
and has a whole cycle to reach the outer columns.

Six columns take 6 x 16.72 = 100 um of the width. About 31 um goes to the
channels in front of the middle and outer columns' pins, which leaves a spine
of about 90 um. The range logic sits at the north of the spine under the
lookup pins, SEC-DED and the member address in the middle, and the output
stage at the south edge, right over the top's band.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``lookup_*``
     - north
   * - ``member_*``, ``cfg_req_*``, ``cfg_rsp_*``, ``core_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south
   * - ``core_clk``
     - south, middle

The outline follows from utilization. At 24,000 cells of about 0.13 um2
(3,120 um2) and 12 x 16.72 x 42 = 8,427 um2 of SRAM, a core of 221 x 100 um
(22,100 um2) is 52% utilized, counting cells and macros. The macros are nearly
three quarters of that, and the SRAM arrangement rather than the cell count
fixes the outline. The outline is provisional. It is set again from the first
placed cell area, and the top's width follows it.

Lanes of about 2:1 were asked for, and we chose 2.2:1 for the sake of the
top's band. Four 2:1 lanes of the same area (about 210 x 105 um)
make a strip about 893 um wide. At 6:1 that strip is about 149 um high, and
after the 105 um lanes, the 5 um row strip and the margins the band is about
35 um, less than the 42 um neighbor SRAM. Turning that SRAM does not help,
because its M4 pins would then lie across the M4 tracks. A 2.2:1 lane is 5 um
lower and 11 um wider, and the band gains what the lanes give up.

Top
~~~

The top is a strip of about 930 x 156 um core (6.0:1). The four lanes stand in
a row, unmirrored, with 10 um plain channels between them (the specification's
limit is 12 um). Above them a 5 um strip of rows holds the lookup port
buffers, and every lookup bus comes down to its lane's north pins from
directly above. Below them a 46 um band holds, under each lane, its neighbor
SRAM (``fakeram7_256x32``, 8.36 x 42 um) flush with the south core edge, its
translate logic and its result registers right above the result pins. The
configuration FIFOs and engine sit at the west end of the band next to the
configuration pins, and the broadcast stages run east along the band with one
register stage per lane. The east 40 um of the band is kept at low density in
revision A for revision B's result path. Pipe 3's result registers stand
there, so that a clock leaf is already in place for a revision B register.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``lookupk_*``
     - north, above lane *k*
   * - ``resultk_*``
     - south, below lane *k* (revision B: pipes 2 and 3 on the east edge)
   * - ``cfg_in_*``, ``cfg_out_*``, ``cfg_clk``, ``cfg_rst_n``
     - west
   * - ``core_clk``, ``core_rst_n``
     - south, middle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south

The sizes add up as follows.

.. list-table::
   :header-rows: 1

   * - Size
     - Sum
     - Planned
   * - strip width
     - 4 x 221 um lanes + 3 x 10 um channels + about 8 um at each end
     - 930 um
   * - strip height
     - 100 um lanes + 5 um row strip + 46 um band + about 5 um of halo under
       the lanes
     - 156 um
   * - band height
     - 42 um neighbor SRAM + about 4 um of rows above it
     - 46 um
   * - aspect ratio
     - 930 / 156
     - 5.96

The band is lightly filled, since the SRAM height and not the logic sets it.
The top's 14,000 cells (about 1,820 um2) and four neighbor SRAMs (1,405 um2)
take under 10% of its 42,780 um2. The strip's sizes move with the lane
outline.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Drives
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - south edge, middle
     - lanes, neighbor SRAMs, translate and result stages, configuration
       engine, broadcast stages, core side of the FIFOs
   * - ``cfg_clk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
     - west edge
     - configuration port registers, ``cfg_clk`` side of the FIFOs
   * - shift mode
     - both clock ports at 10 ns (100 MHz)
     - as above
     - every scan flop

Both levels are timed in both modes at the slow corner (SS, 0.63 V, 100 C)
and the fast corner, with 28 ps of setup and 8 ps of hold uncertainty, a 5%
derate early and late on cells and nets, and 10% on the SRAM instances, whose
views are typical-only.

``core_clk`` enters at the middle of the south edge. The top's tree runs a
trunk east and west along the band, with branches to each lane's clock pin at
the middle of its south edge and to the band's registers and SRAMs. The lane
has its own tree behind its clock pin. We balance the top's tree to the lane's
internal insertion delay, read from the lane's timing view, so that a lane
register and a band register see the same edge. ``cfg_clk`` is a small tree at
the west end.

Insertion delay may be at most 595 ps and skew at most 100 ps. We plan 250 ps
of insertion in the top and 300 ps in the lane, 550 ps in all, which leaves
45 ps. The skew limit applies flat, across every ``core_clk`` register of both
levels. Because the sign-off command counts each level's own registers alone,
we measure it in our own flat timing run.

Hold at the lane pins carries a margin of its own. The top sees a lane
through its timing view, which folds the lane's clock path into each pin's
hold check without the 5% derate. Flat timing derates that path late, and the
lookup inputs also count from a port reference that moves once the lanes'
registers join the mean. At the lane input pins of the signed-off top, flat
hold slack came out up to 14.2 ps below the top's own at FF (*ECO round on
the routed top*), and flat timing missed by 0.03 ps on ``lookup2_valid``
(*Own checks on the signed-off revision A*). The top's ECO round on its
routed database therefore repairs hold on every path into a lane with 20 ps
more uncertainty at the four lanes' clock pins, 28 ps in place of 8 ps,
which covers the 14.2 ps with 5.8 ps to spare. We put the margin there
because the round repairs on extracted wires and serves revision B too. On
the signed-off top it added 15 cells and left the top's own slack as it
was, and flat timing across both levels then read +3.29 ps of hold at FF
(*Own checks after the top's ECO round*).

The SRAM clock pins are tapped early from the tree. This covers the macros'
50 ps hold on their address and data inputs at the fast corner without a large
number of hold buffers, and it gives the read paths into edges 4, 8 and 10
more time. The cost falls on the address paths into edges 3, 7 and 9, which
the figures above already include.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the configuration unit at the west end of the band crosses between
``core_clk`` and ``cfg_clk``. Two asynchronous FIFOs, one each way, carry the
beats. Their pointers cross in Gray code through two-flop synchronizers
(``psr_sync``), so a pointer caught in mid-change reads as either its old or
its new value. A FIFO entry is read in the other clock only after the
synchronized pointer has released it. The resets, and each side's report that
it has left reset, cross through ``psr_sync`` too. Every other signal stays in
its own domain.

The top's constraints bound these paths with a maximum delay, without clock
latency and with no hold check, each with its reason. The bound must stay
below one ``core_clk`` period, the shorter of the two, so that a pointer never
has two changes in flight.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low at the top's
ports. Each passes through a two-flop synchronizer into each clock domain, and
all logic behind uses synchronous reset, because ASAP7's scan flops have no
asynchronous reset. The core side enters reset eight ``core_clk`` cycles after
its synchronizer. The top makes that delay and drives the lanes'
``core_rst_n`` pins from the flop at its end. A lane's reset is therefore
already synchronous.

A core reset clears the lanes, the translate and result stages, the engine,
the broadcast stages and both FIFOs. A configuration reset clears the
``cfg_clk`` port logic, both FIFOs and the engine's packet state, and lets a
started word broadcast finish in every copy. Table contents survive both, but
the range valid bits clear on a core reset, and the host must reload every
table after it. Each reset must be held for at least 32 ns with both clocks
running. The full rules, with the order in which each side stops and resets,
are in *Navarrete-PSR interface*, section Resets.

Scan and clock gating
---------------------

Every flop is a scan flop. Our own scripts swap the flops for scan flops after
floorplan and stitch the chains by placement after global placement, since
the flow's scan insertion does not work on ASAP7. A chain never mixes clock
domains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Top ports
     - Flops per chain
   * - 4 in each lane, 16 in all
     - ``core_clk``
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]`` for lane *k*
     - 1,084 to 1,085 at 48 range entries (placed lane)
   * - 2 in the top
     - ``core_clk``
     - ``scan_in[17:16]``, ``scan_out[17:16]``
     - set at stitching
   * - 1 in the top
     - ``cfg_clk``
     - ``scan_in[18]``, ``scan_out[18]``
     - set at stitching

That makes 19 chains at the top's ports. The lane chains grow with
``RANGE_ENTRIES``, by about 77 flops per entry over the four chains. Clock gates are
ICG cells behind ``psr_clock_gate``, and their test enable is ``scan_en``, so
every gated clock runs during shift. We time two modes: ``func`` with
``scan_en`` held at 0, and ``shift`` with both clock ports at 10 ns and
``scan_en`` held at 1.

Power grid and IR drop
----------------------

The lane's grid uses M1 and M2 rails and M5 and M6 straps at a 2.7 um pitch,
and its M6 straps are its power pins. At a 5.4 um pitch the flow's own
analysis of the routed lane read 1.15% at the slow corner, more than the
lane's share below, and the same database with both strap layers at 2.7 um
read 0.53%. The top adds M7 straps over everything, which pick up the
lanes' M6 pins, and an M8 and M9 mesh fed on M9 at the bump sites. Signals use
M1 to M6 in the lane and M1 to M7 in the top.

The specification's limit on static drop is 3% per rail. A lane cell sees
the top's drop at the lane's pins plus the lane's own drop behind them, and
the two levels share the 3%. We give 2.2% to the top and 0.8% to the lane,
because the top's grid carries the whole strip's current over long distances
while the lane's runs only from its M6 straps down to the rails.

The power estimate uses the specification's macro figures, 3 mW for each
256x64 macro and 1.5 mW for each 256x32 macro, which makes
48 x 3 + 4 x 1.5 = 150 mW. We take the logic at about as much again and split
it by cell count, 96,000 of the 110,000 cells being in the lanes.

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Power (estimate)
     - Density
   * - lane row (4 x 221 x 100 um)
     - 0.088 mm2
     - about 275 mW
     - about 3.1 W/mm2
   * - band (930 x 46 um)
     - 0.043 mm2
     - about 21 mW
     - about 0.5 W/mm2
   * - strip (930 x 156 um)
     - 0.145 mm2
     - about 300 mW
     - about 2.0 W/mm2

The lane row draws half again the strip's average, and the top's drop must
close there. An estimate for one feed point per bump with bumps 50 um apart
gives about 5.3%, far over the top's 2.2% (finding R8 of *Navarrete-PSR design
review*). We therefore place each rail's bumps about 35 um apart over the lane
row, which halves the area that each bump feeds, and give each bump to sign-off
as feed points spread across its pad rather than as one point. Whether that
closes 2.2% is for the first ir check to show.

Threshold voltages
------------------

Synthesis and placement start from LVT, and flops stay LVT. The lane's clock
tree is LVT. From release 1.2 the top's trunk, from the clock port down to the
nodes where the lane branches leave it, is built from the SLVT buffer in the
top's clock tree step (``flow/psr_top/cts.mk``); that is the one path that
both levels' registers share. Below those nodes each level's part stays LVT,
so the lane's tree and the top's lower trunk, taps, trees and padding scale
alike between SS and FF and a balance made at SS holds at FF. With LVT
throughout, release 1.2's first top came to about 597 ps of flat insertion at
SS by probe; at the clock tree stage the shared SLVT trunk moved the balance
goal from 541.2 to 497.3 ps (``runs/psr_top_12.rst``). No ECO round edits a
clock cell's Vt. Other SLVT cells are used only where timing needs them,
within the specification's limit of 32% of cells.

Budgets
-------

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, and the
insertion delay does not reduce them. The top's budgets are the specification's
limits. What remains inside is the period less the budget and the 28 ps setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Outside
     - Inside
   * - ``lookup*`` in
     - ``core_clk``
     - 377 ps (40%)
     - 538 ps to the lane's request register, 73 ps of it in the top
   * - ``result*`` out
     - ``core_clk``
     - 377 ps (40%)
     - 538 ps from the result register
   * - ``cfg_in_*`` in, ``cfg_out_*`` out
     - ``cfg_clk``
     - 900 ps (45%)
     - 1,072 ps
   * - ``lookup*``, ``result*`` in revision B
     - ``core_clk``
     - 472 ps (50%)
     - 443 ps

The lane's budgets are our own, derived from the top's.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Outside
     - Made of
     - Inside
   * - ``lookup_*`` in
     - 450 ps
     - the top's 377 ps plus about 73 ps for the port buffer in the 5 um strip
       and the short wire down to the lane's north pins
     - 465 ps to the request register
   * - ``member_*`` out
     - 500 ps
     - the top's wire from the lane's south edge to the neighbor SRAM, its
       arbitration mux and the SRAM's address setup, with the SRAM clocked
       early
     - 415 ps from the output register
   * - ``cfg_req_*`` in
     - 400 ps
     - the top's broadcast stage register in the band and its wire
     - 515 ps
   * - ``cfg_rsp_*`` out
     - 400 ps
     - the wire to the top's broadcast stage register and its setup
     - 515 ps
   * - ``core_rst_n`` in
     - 500 ps
     - the top's reset delay flop and its wire across the band
     - 415 ps to spread the reset
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out (shift)
     - 2.0 ns
     - the top's scan wiring, of a 10 ns period
     - about 8.0 ns

In ``func``, ``scan_en`` is held at 0 and the chain ends keep a 400 ps bound,
like the configuration ports.

Clock and latency
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Planned
   * - insertion delay
     - 595 ps
     - 250 ps top + 300 ps lane = 550 ps
   * - skew, flat over both levels
     - 100 ps
     - balanced to the lane's insertion
   * - request to result
     - 12 cycles
     - 11 cycles: three dependent SRAM reads and the crossing to the top in
       edges 0 to 10, one cycle in reserve
   * - throughput
     - 4.24 G/s
     - one resolution per lane per cycle, 4 x 1.06 G = 4.24 G/s

Revision B
----------

Revision B waits on the chip floorplan's approval by the parser and editor
owners, so revision A closes without it and both are delivered. It changes
two things at the top's boundary. The lookup and result budgets rise from
377 ps (40%) to 472 ps (50%), and the 106 result pins of pipes 2 and 3
(``result2_*`` and ``result3_*``) move from the south edge to the east edge,
because the label editors of those pipes move. The RTL, the outlines, the
places of the lanes and SRAMs, the clock tree, every other pin, the scan
chains and the 11-cycle latency stay as they are.

The moved pins stand on M4 within the band, like the configuration pins on
the west edge. Pipe 2's 53 bits come first and then pipe 3's, from south to
north, and each pipe keeps the order that it had along the south edge. The
band's height less 4 um is shared out on the 48 nm grid, which puts them
0.384 um apart, from y 3.2 to 43.5 um. No lane pin moves.

Budgets
~~~~~~~

At the top, 472 ps outside leaves 943 - 472 - 28 = 443 ps inside for a
lookup or a result. The lane's lookup budget follows the top's as it does in
revision A. The top's port buffer in the 5 um strip and the wire down to the
lane's north pins take about 73 ps, so revision A's 377 ps became 450 ps at
the lane, and revision B's 472 ps becomes 472 + 73 = 545 ps. That leaves
943 - 545 - 28 = 370 ps from the lane's lookup pins to its request register,
which is ample only because the register stands right under the pins. The
lane's other budgets cover the top's wiring in the band and do not change.

Pipe 3's result registers already stand in the east reserve, next to the new
pins. Pipe 2's stand under lane 2, above its old pins at x 596 to 641 um,
two lane pitches east of pipe 0's in *Top through placement*. Its nets
therefore cross about 310 to 350 um of the band to the east edge at
948.1 um. Before placement we estimated the longest such net at about 470 um
and 330 ps with a resized driver and one repeater, of the 443 ps left, so no
register is planned. Routed, one repeater half way and one beside the pin
left each 170 um leg at about 200 ps and the path 112 ps short, because the
outside budget counts from a register clocked about 73 ps before pipe 2's
result registers and the legs ran on M2. The ECO therefore puts three
repeaters on each of pipe 2's nets and keeps their long runs off M2, which
met the 472 ps budget with 18.0 ps to spare at SS (*Revision B ECO*). No
register was needed.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

Revision A's RTL and scripts stay as they are, so make still rebuilds its
databases, and revision B is a script on each level's routed revision A
database. The lane goes first, because the top's round reads the lane's
revision B views and GDS. For each level, make copies revision A's final
database into the revision B build as its start and runs one ECO round on
it:

1. The round reads the start, extracts its wires and reads revision B's
   functional constraints in place of the routed ones. The routed SDC is not
   read at all, since OpenSTA can't drop an input delay that has a
   reference pin.
2. It removes the fill and runs the level's edit scripts. At the top, the
   first moves the pins and then sizes the drivers and buffers the moved
   nets against the 472 ps output budget, and the second repairs hold at
   the lane pins (section Clocking). Neither repair touches a clock net. In
   the lane, one setup repair on the 545 ps budget is all that the edit
   does, and it may change nothing.
3. It places the added, resized and moved cells with every other standard
   cell locked.
4. It removes the wires of the nets that the edits touched and routes those
   nets alone. Every other net is held for the router's run as special
   wiring, with each segment, via and patch, and gets its own wire back
   afterwards. The router doesn't judge every rule against special wiring,
   so its checker then runs over the routed nets' area in a session of its
   own. A marker between a routed net and another net, or a violation that
   the router reports, sends the nets in it to a further attempt in a new
   session, held nets too, with every other wire kept. The round stops
   after five attempts, on a touched net left without a wire, and on any
   other net whose wire differs from the start's.
5. It puts the fill back and connects the supplies. The final stage then
   writes the database, the GDS and the views as for revision A.

The round with no edits, on the routed top, changed no cell and no wire
(*ECO round on the routed top*).

Late-change limits
~~~~~~~~~~~~~~~~~~

Each level's revision B sign-off configuration has the same locked limits as
revision A's, a ``[frozen]`` table against the revision A database and a goal
of at most 2% on the instances added or moved. ``[frozen]`` keeps the ports,
the logic, the clock tree, the pins, the pin order and the outline, at the
top with ``result2_*`` and ``result3_*`` left out of the pins and their
order. Our own ECO limits check (``make check-eco-limits-psr_lane`` and
``make check-eco-limits-psr_top``, in ``scripts/check_eco_limits.tcl``)
compares the same pair of databases on its own.

.. list-table::
   :header-rows: 1

   * - Limit
     - Sign-off
     - Own ECO limits check
   * - The clock tree is frozen: no clock cell is added, moved or resized.
     - ``[frozen]`` keeps ``clock_tree``: its cells, places and sinks.
     - Traces both clock trees from their ports through buffers, inverters
       and clock gates, and requires every clock cell with its master, place
       and orientation, and no new one.
   * - SRAM placement and outlines stay fixed.
     - ``[frozen]`` keeps ``outline``: die and core.
     - Requires the same die and core, and every SRAM (and at the top every
       lane) with its master, place and orientation.
   * - At most 2% of each level's instances are added or moved.
     - The goal ``eco_added_moved_pct``, at most 2, over the cells without
       fill, taps and macros.
     - Counts added and moved instances, fill and taps apart, against 2% of
       the start's.
   * - An added flop joins an existing clock leaf and scan chain, and the
       12-cycle bound holds.
     - ``[frozen]`` keeps ``logic``, which allows only sizes, buffers,
       inverter pairs, cloned gates and swaps of like pins, and keeps the
       register names. An added register would have to be listed, and the
       latency stays 11 cycles.
     - Requires every added flop to be a scan flop on a revision A clock
       net, with its scan input fed from the chain and its output passed on
       to the next scan input or scan port.

The signed-off revision A top has 10,437 instances without fill and taps
(its 10,429 cells in *Own checks on the signed-off revision A* and eight
macros), so at most 208 may be added or moved. The lane has 26,294 (26,282
cells and 12 SRAMs), so at most 525. The revision A top flow now ends with
the hold round of section Clocking, which adds 15 cells, so revision B's top
starts from 10,452 instances. Our check would then allow 209, but the limit
stays at 208 under the sign-off goal, which counts 10,444 cells without the
macros. The recorded revision B round added 159 repeaters at the top, three
on each of pipe 2's 53 nets, and legalizing its resized cells moved 14, so
173 of 10,452 instances (1.66%) by our own check; it changed nothing in the
lane (*Revision B ECO*).

RTL freeze
----------

The RTL is frozen at commit 585bf65 (range entries keep their fields through
a core reset), the last change that a failing test called for. On that RTL
the function sign-off of both levels (lock, design, bench, coverage, mutants)
passes, with 100% of lines and 99.4% (top) and 98.3% (lane) of branches
covered (*RTL freeze*). From here on, each RTL
change needs a reason from a report, a review or a failing test, given in its
commit and in a record under runs/.

Estimates and provisional sizes
-------------------------------

The following rest on estimates and will be set again from the first runs:

- The SRAM figures (218 ps clock-to-output, 50 ps setup and hold) come from
  the macros' typical-only views. Every cycle figure that includes an SRAM
  access is therefore an estimate, in particular the 700 ps of cycle 3.
- The 800 ps of the range compare and select is an estimate made before
  synthesis.
- The lane outline of 221 x 100 um is set again from the first placed cell
  area. The strip's width and height, the spine width and the band's fill
  follow it.
- The cell counts (24,000 per lane, 14,000 in the top) and the 0.13 um2 mean
  cell area are estimates. The placed lane has 20,216 cells of 0.165 um2 on
  average at 48 entries, and the placed top 7,537. Routed, release 1.1 has
  22,042 cells a lane and 9,407 in the top (table at the head of this page).
- The logic power, the densities and the 35 um bump pitch rest on the power
  estimate above. The first full sign-off run's ir check at both levels
  confirms or resets them.
- The 250 ps and 300 ps insertion split and the 73 ps for the top's lookup
  buffer and wire are planned and will be read from the first clock tree of
  each level.
