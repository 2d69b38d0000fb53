Top sign-off, second and third runs
===================================

The first whole run (*Top sign-off, first whole run*) failed on one hold
miss at FF, nine clock pins over the 60 ps slew limit at TT, 28 pins over
the 320 ps slew limit at SS, and the figure record. We reran the top from its
clock tree twice, on the same placement and the same lane views, and ran the
sign-off on each result. Both runs used ``LANE_SOURCE=routed make
psr_top-final NUM_CORES=8`` on the RTL of commit 585bf65 and the lane of
*Lane sign-off, second whole run*.

Causes and fixes
----------------

Clock slew at TT. The nine pins hung on two leaf buffers of the gated tree
of ``u_cfg_stage1``'s command register. The tree builder had put both about
60 um west of their ten registers, so each register's clock came down a long
leaf wire::

   clknet_3_0_0_u_cfg_stage1.command_clk: driver at x 199.5 um, registers at x 247.6 to 265.1 um
   clkbuf_3_0_0_u_cfg_stage1.command_clk/Y  slew 15.6 ps,  register CLK pins 55.6 to 65.0 ps

The clock step now moves every leaf buffer that drives only registers to its
registers' centroid when it stands more than 20 um away, before the
balancing (``relocate_clock_leaves`` in ``flow/psr_top/cts_balance.tcl``).
It moved five::

   relocate_clock_leaves: clkbuf_1_0__f_cfg_clk moved 22.8 um, to its 3 registers' centroid
   relocate_clock_leaves: clkbuf_3_0_0_u_cfg_stage1.command_clk moved 61.0 um, to its 10 registers' centroid
   relocate_clock_leaves: clkbuf_3_1_0_u_cfg_stage1.command_clk moved 54.7 um, to its 10 registers' centroid
   relocate_clock_leaves: clkbuf_3_7_0_u_cfg_stage1.command_clk moved 25.8 um, to its 15 registers' centroid
   relocate_clock_leaves: clkbuf_3_5__f_u_cfg_stage3.command_clk moved 21.2 um, to its 12 registers' centroid

Unannotated nets. The five drivers that the flat timing check found without
parasitics were padding buffers with no load. A clock gate that was padded
in one balancing round and moved up the trunk in a later one left its pad
buffer driving nothing, so the net had no wire and no SPEF entry. The clock
step now removes such buffers (``remove_unloaded_clock_buffers``). It removed
six in this run, and keeps the tree builder's dummy loads, which have no
output net.

Hold at FF. The repair after the tree and after global routing now keeps
15 ps of hold margin instead of 10 (commit 6d2b485).

Slew at SS. With a 25% slew margin in the repair after global routing, the
second run left one pin over the limit, an inverter at x 614 um that drives
the configuration bus bit ``stage_data[56]`` 203 um east into lane 3::

   fail slew/func/SS: 1 pins over; worst _5529_/Y 0.3518 ns (at most 0.32)

On global-route parasitics the same driver read 239 ps, under the 240 ps
that a 25% margin repairs to, so the repair left it. Extraction read 47%
more. The third run repairs with a 40% margin (192 ps), set in the global
route hook so that placement's own repair is unchanged
(``flow/psr_top/route_layers.tcl``). That repair found 278 violations and
inserted 431 buffers in 215 nets, against 133 violations and 203 buffers
in 109 nets at 25%.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (commit 2342a12)
     - Second run (a5c45f8)
     - Third run (605b498)
   * - Global route, repair after it
     - –
     - 0 overflow, 203 buffers, 159 hold buffers, 4 min
     - 0 overflow, 431 buffers, 168 hold buffers, 5 min
   * - Detailed route
     - 0 violations, 51 min
     - 0 violations, 55 min
     - 0 violations, 55 min
   * - Placed cells, utilization
     - 9,566, 65.9%
     - 10,192, 66.0%
     - 10,429, 66.0%
   * - Flow's routed report: setup SS, hold FF
     - –
     - +50.2, +4.0 ps
     - +38.9, +3.5 ps
   * - Top registers' clock arrival at SS, min / mean / max
     - 491.9 / 506.2 / 528.6 ps
     - 470.9 / 500.4 / 522.4 ps
     - 471.9 / 500.4 / 522.7 ps
   * - Sign-off slack
     - fail, hold -2.4 ps FF
     - pass
     - pass
   * - Sign-off clocks (TT clock pin slew)
     - fail, 65.0 ps
     - pass
     - pass
   * - Sign-off electrical (SS slew)
     - fail, 28 pins
     - fail, 1 pin, 0.3518 ns
     - pass

The second run's sign-off was stopped after 624 s, once the slew miss was
read and the flow changed, so its drc, lvs, ir, routing, mutants and levels
checks did not run. The third run's first sign-off was stopped after 667 s
too, since the pending rows of the misses that it had fixed made its checks
fail (a pending row under which nothing fails is itself a failure). We
emptied ``signoff/pending`` and ran it again whole, with ``--record``.

Third run's sign-off
--------------------

``signoff run signoff/psr_top.toml -j 8 --record`` on the database of
commit 605b498, with ``signoff/pending`` empty, took 56 min (drc alone
3,334 s, with the clean rebuild running beside it)::

   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off's line
   * - setup/func/SS
     - 0.038924 ns, u_reset_control.logic_delay[7]$_DFF_P_/QN to u_lane3/core_rst_n
   * - hold/func/FF
     - 0.00347 ns, u_cfg_stage2.command_data[18]$_DFF_P_/QN to u_translate2.u_sram.u_macro/wd_in[18]
   * - hold/func/SS, TT
     - 0.0284 ns, 0.016784 ns
   * - slew/func/TT (clock pins)
     - 40.72 ps (at most 60), u_cfg_stage1.command_data[63]$_DFF_P_/CLK; 0 of 1787 pins over
   * - slew/func/SS
     - 0 pins over; worst place3702/A 0.2896 ns (at most 0.32)
   * - port_skew/func/SS/core_clk
     - 0.018837 ns (at most 0.04715); 0 of 214 port registers over
   * - drop/VDD, drop/VSS
     - 1.3971 %, 1.4347 % (at most 2.2)
   * - power total
     - 335.6 mW on the run test=workload, mode func, corner TT
   * - drc, lvs, routing, mutants, levels
     - pass

The worst hold path ends on a neighbor SRAM's write data pin at FF, and
the SRAM's views are typical-only, so that figure is an estimate. The run
wrote the top's 17 figures to ``runs/signoff.csv``; the record check
compares later runs with them.
