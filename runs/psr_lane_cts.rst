Lane clock tree and repair
==========================

The lane's clock tree was built by ``make psr_lane-cts`` on the RTL of commit
585bf65 (``RANGE_ENTRIES`` 48), with 8 threads. The tree is a BUFx12 tree
from ``clock_tree_synthesis``, with clock wires estimated on M5. The SRAMs'
clock pins are taken off ``core_clk`` before the tree is built and given a
buffer each afterwards. Timing is then repaired at the slow and fast corners
in our own hook, after the SDC has been read again against the built tree.
Figures that rest on the SRAM's typical-only timing view are estimates.

Placement of this RTL
---------------------

The range table change of commit 585bf65 made the whole lane run again. Its
placement came to 21,046 cells and 54.4% utilization, and missed the ideal
clock by 14.9 ps at the slow corner (``3_placed.rpt``), on the configuration
read-back into ``u_config.cfg_rsp_data[31]``. The repair after the tree
closed it.

First tree: SRAMs on the leaf nets
----------------------------------

In the first run each SRAM clock pin was connected straight to the nearest
register tree net one stage above the flops. Four of those nets then carried
three SRAM pins each, over wires of 36 to 109 um::

   11  111.57   63.16   43.45  214.11 ^ clkbuf_3_5__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
    5   10.16   32.29  166.24  380.35 ^ clkbuf_leaf_12_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                32.42    1.08  381.43 ^ request_label[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The flops behind those nets were clocked 150 ps after the rest, and the SRAMs
came last instead of first. Repair stopped short on the lookup inputs::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 161 hold buffers.
   worst slack min -72.06

Second tree: a buffer for each SRAM
-----------------------------------

We now give each SRAM a BUFx12 beside its clock pin, fed from the nearest
net three buffer stages below ``core_clk``. The SRAMs then arrive 25 to 46 ps
ahead of the registers' mean at SS, as planned, and their own wires load no
register leaf::

   attach_macro_clocks: u_sid_table.g_bank\[4\].u_sram.u_macro/clk by clock_macro_buffer_8 from clknet_leaf_12_core_clk, 40.4 um from its driver
   [INFO RSZ-0032] Inserted 3966 hold buffers.
   worst slack max 9.81
   worst slack min 14.77

The tree builder splits ``core_clk`` into a tree for the 51 clock gates and
one for the 644 ungated registers, and balances the two
with delay buffers. The gated flops and the ungated ones land within 44 ps of
each other at SS.

Of the 3,966 hold buffers, 2,430 drive a scan input and 1,265 drive another
hold buffer. The SDFH scan input keeps its hold check in functional mode,
and the chains are stitched by location, so neighbors in a chain often sit
on different leaves. Cell area grew by 472 um2 from placement, most of it
in these buffers.

Results
-------

The figures come from ``4_cts_stage.rpt`` (``flow/lib/report_stage.tcl``),
which reads the database again with the functional SDC and placement
parasitics, clock wires on M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - Placed cells (taps apart)
     - 26,443
     - 26,016
   * - Cell area (um2)
     - 3,893
     - 3,885
   * - Utilization
     - 56.6%
     - 56.6%
   * - Setup WNS at SS (ps)
     - +6.9
     - +9.8
   * - Hold WNS at SS / FF (ps)
     - -51.1 / -74.1
     - +33.1 / +12.7
   * - Hold TNS at FF (ps)
     - -1,529
     - 0
   * - Register arrival at SS, min / mean / max (ps)
     - 227 / 238 / 359
     - 227 / 250 / 271
   * - Register arrival at FF, min / mean / max (ps)
     - 128 / 137 / 236
     - 130 / 143 / 155
   * - SRAM clock arrival at SS (ps)
     - 293 to 391
     - 204 to 224
   * - Worst port register from the mean, SS / FF (ps)
     - 121 / 99
     - 17 / 12

Insertion delay is 250 ps mean at SS against the 300 ps planned for the lane,
and the register skew is 44 ps at SS and 26 ps at FF, inside the 100 ps
budget. The registers on port paths sit within 17 ps of the mean, inside
ASAP7's 30 ps. These are placement estimates; sign-off measures them again
on extracted parasitics.

Not checked here
----------------

Clock pin slew at the typical corner was not measured in this run, and the
hold margin that flat timing at the top will leave was not read.
