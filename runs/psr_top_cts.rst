Top clock tree
==============

The top's clock tree is built by ``make psr_top-cts`` (``flow/psr_top/cts*.tcl``).
``core_clk`` drives about 1,360 registers of the top along a band 944 um
long and four lane clock pins, each of which has about 200 ps of the lane's
own tree behind it. The specification holds insertion delay to 595 ps and
skew to 100 ps across every ``core_clk`` register of both levels, measured
flat. We found that the tree builder alone could not meet that on this
band, built a balanced trunk of our own, and then pad both levels to one
mean arrival.

The trials below ran on the top placed against the lane's new placed
database (grid straps at 2.7 um, placement at 16:24), with the timing views
of the lane's first routed run, so that the lane pins carry a real clock
tree. Their figures are estimates on placement parasitics with clock wires
on M5. The last section gives the same stage on the top rebuilt from
synthesis on the lane's new routed views (``LANE_SOURCE=routed``).

The stock tree
--------------

With the lane and SRAM clock pins taken off the net, the tree builder gave
the top's registers arrivals from 463 to 675 ps at SS. A trace of the latest
register showed where the time went::

   delaybuf_15_core_clk ... delaybuf_19_core_clk  five delay buffers, 67 to 157 ps
   clkbuf_1_1_0_core_clk_regs ... _4             five H-tree buffers 46 um apart, 243 to 379 ps
   wire4328, max_length4320, wire4319            long-wire repair on one leaf, 459 to 647 ps

The tree builder takes the twelve clock gates of ``core_clk`` for macros,
gives them a tree of their own and delays the register tree by five buffers
to match it. Its H-tree over a band 30 um high and 625 um wide steps in
short segments, and one leaf cluster spanned 143 um. Other settings did not
help:

.. list-table::
   :header-rows: 1

   * - Tree builder settings
     - Registers
     - Arrival at SS, min / mean / max (ps)
   * - stock (``-sink_clustering_enable -repair_clock_nets``)
     - 1,358
     - 463 / 518 / 675
   * - ``-balance_levels``
     - 1,358
     - 659 / 724 / 897
   * - clusters of 12 within 30 um, buffers 100 um apart
     - 1,358
     - 697 / 764 / 973
   * - stock, clock gates taken off too (ungated registers only)
     - 514
     - 316 / 382 / 528

Trunk and balance
-----------------

The trunk is a binary tree of BUFx12 along the middle of the band, over the
core's whole width, with a buffer at most 90 um from the next. It splits
four times, so every one of its 16 leaves lies at the same length of wire
and the same number of buffers from the root. At each leaf a tap buffer
stands at the centroid of the registers of that stretch of band, and the
clock gates join one stage earlier, at the tap buffer's input. The tree
builder then builds only the trees under the taps and the gates
(``-clk_nets``), and the small ``cfg_clk`` tree at the west end.

The trunk's second level has one node under each lane's clock pin, since
the lanes sit at the eighths of the core's width. Each lane pin gets a
buffer from that node. Its registers then come at the pin's arrival plus the
lane's own mean insertion, which we measure on the lane's hand-off netlist
and parasitics (``flow/psr_top/lane_latency.tcl``)::

   lane_latency: slow 4339 registers, min 182.7 mean 204.3 max 227.9 ps
   lane_latency: fast 4339 registers, min 111.7 mean 124.8 max 136.8 ps

The latest lane sets the goal. We pad every trunk leaf alike until the
median register meets it, then pad each tap whose registers come early, move
each clock gate whose registers come late one stage up the trunk, and pad
each lane branch. The SRAM clock pins get a buffer each from the tree net
nearby whose arrival is 50 ps ahead of the registers' mean. The stage ends
with the SDC read again and the repair of ``repair_timing_helper`` at both
corners, as in the lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Trunk, balanced
   * - Top registers at SS, min / mean / max (ps)
     - 463 / 518 / 675
     - 537 / 546 / 565
   * - Top registers at FF, min / mean / max (ps)
     - 283 / 333 / 460
     - 326 / 333 / 347
   * - Lane registers at SS, mean of each lane (ps)
     - 
     - 541.2, 546.7, 540.3, 545.0
   * - Lane clock pins at SS (ps)
     - 
     - 336.0 to 342.4
   * - Flat spread at SS, from the earliest lane register to the latest
       register of either level (ps)
     - 
     - 519 to 570, 51
   * - Hold buffers of the repair after the tree
     - 2,628 and stopped (RSZ-0060)
     - 1,040
   * - Setup / hold WNS after the repair (ps)
     - 
     - +15.1 / +8.0

The lanes' registers are estimated from each pin's arrival and the lane's
least and greatest insertion. The balance leaves 25 ps between the latest
register and the 595 ps limit at SS. Most of the insertion is the trunk's
way to the lanes at the ends of the band: the lane pins come at about
340 ps, and the lanes add 204 ps on average.

On the lane's routed views
--------------------------

The lane's new routed views came at 18:30, and we rebuilt the top from
synthesis on them with ``LANE_SOURCE=routed make psr_top-cts`` and 4
threads (28 min 35 s through the tree, the placement included). The lane's
own tree is now shorter::

   lane_latency: slow 4339 registers, min 179.9 mean 194.0 max 210.4 ps
   lane_latency: fast 4339 registers, min 111.0 mean 118.9 max 128.9 ps

The trunk found 13 of its 16 leaves with registers. Three buffers of padding
at every leaf brought the median register to the goal, and six rounds
padded taps and moved gates. No lane branch needed padding.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Top registers, min / mean / max (ps)
     - 526.8 / 542.1 / 565.8
     - 322.6 / 331.6 / 357.1
   * - Lane clock pins (ps)
     - 336.5 to 342.8
     - 206.5 to 211.2
   * - Lane registers, mean of each lane (ps)
     - 530.5 to 536.8
     - 325.4 to 330.1
   * - Flat spread, estimated (ps)
     - 516.4 to 565.8, 49
     - 317.5 to 357.1, 40
   * - Setup / hold WNS after the repair (ps)
     - +32.8 / +27.3
     - +256.4 / +8.8

The flat spread runs from the earliest lane register (its pin plus the
lane's least insertion) to the latest register of either level. The repair
put 157 buffers on ``scan_en`` and 1,053 hold buffers into the design. Of
the hold buffers, 521 drive a scan input, as in the lane, 224 drive another
hold buffer, 59 drive a lane pin and 249 drive other logic. The stage report (``4_cts_stage.rpt``) counts 9,388 cells and 65.9%
utilization.

What this does not check
------------------------

Flat timing across both levels is run separately on the routed databases.
The figures above rest on placement parasitics, the SRAMs' typical-only
view and the lane's first routed views.
