Top scan chains ordered along the clock tree
============================================

The top's own chains 16 and 17 (``core_clk``) and 18 (``cfg_clk``) are
stitched after global placement, as snakes of 5 um bands. As in the lane
(``runs/psr_lane_restitch.rst``), most neighbors then sit on different leaves
of the tree, and the repair after the tree buffers their scan inputs against
the skew between leaves. We added the lane's step to the top's clock tree
hook and judged it on a variant build before taking it into the flow.

The step runs in ``flow/psr_top/cts_repair.tcl`` after the lanes are
attached, the tree is padded and the SRAM clocks are hung, and before the
port budgets are read again and the repair runs::

   scan_order_along_tree {core_clk {16 17} cfg_clk {18}}

Each clock's tree is walked on its own, so no chain mixes domains. The
lanes' chains 0 to 15 are not touched, since the walk passes over hardened
blocks.

Variant build
-------------

Both variants built the clock tree stage from release 1.0's placement of
the top (``3_place.odb``, with release 1.0's routed lane views), with 4
threads. ``base10`` used the hook of release 1.0 and reproduced release
1.0's stage: the same database hash (``28dbc5396edc317f4bc4``) and a stage
report equal byte for byte. ``order`` used the new hook. The step reported::

   scan_order: 1358 scan flops under core_clk for chains 16, 17
   scan_order: 429 scan flops under cfg_clk for chains 18
   scan_order: neighbors before, 697 on one leaf, 387 on sibling leaves, 700 further apart
   scan_order: chain 16 has 679 flops
   scan_order: chain 17 has 679 flops
   scan_order: chain 18 has 429 flops
   scan_order: neighbors after, 1584 on one leaf, 166 on sibling leaves, 34 further apart

and the repair that followed::

   base10   Found 983 endpoints with hold violations.   Inserted 1502 hold buffers.
   order    Found 316 endpoints with hold violations.   Inserted 770 hold buffers.

.. list-table:: Top at the clock tree stage, release 1.0 placement
   :header-rows: 1

   * - Figure
     - Release 1.0 hook
     - Ordered along the tree
   * - Hold buffers
     - 1,502
     - 770
   * - Hold buffers on scan paths
     - 800
     - 75
   * - SI pins behind a hold buffer (of 1,787)
     - 744
     - 76
   * - Hold buffers on data paths
     - 645
     - 689
   * - Placed cells, taps apart
     - 9,830
     - 9,084
   * - Cell area (um2)
     - 1,426.1
     - 1,372.6
   * - Hold buffer area (um2)
     - 109.5
     - 56.1
   * - Setup WNS at SS (ps)
     - +32.8
     - -0.1
   * - Hold WNS at SS / FF (ps)
     - +34.3 / +11.9
     - +24.0 / +11.9
   * - Shift mode hold WNS at FF (ps)
     - +10.1
     - +10.1
   * - Register skew at SS / FF (ps)
     - 35.0 / 19.4
     - 35.0 / 19.4
   * - Power at TT, ``scan_en`` quiet (mW)
     - 14.68
     - 14.69
   * - Power at TT, activity 0.1 on every net (mW)
     - 16.60
     - 16.55
   * - Half-perimeter wire (um)
     - 187,349
     - 187,437

A hold buffer counts on a scan path when every pin it reaches is an SI pin
or a lane's ``scan_in`` pin. Power is vectorless, with the lanes' typical
timing views, and the SRAMs and lanes take 11.93 mW of it. The floorplan
check passed on the ordered database::

   pass scan_chains: chains of 679 679 429 flops, each in its clock domain, and 16 lane chains joined to their ports
   FLOORPLAN PASS

The figures of release 1.0 that the plan quotes (1,053 hold buffers, 521 on
scan inputs) come from an earlier top build (``runs/psr_top_cts.rst``, 9,388
cells), before the top's hold margin went from 10 to 15 ps. Against the top
as released, the step cuts the scan-path hold buffers by 91% (800 to 75), and
the SI pins behind one by 90%.

Setup on the chain ends
-----------------------

The stage's setup reads -0.07 ps at SS, on the functional mode path from
``u_cfg_stage1.west_done_data[28]`` to ``scan_out[16]``, with ``scan_out[17]``
at +0.14 ps. The walk ends chain 16 on a flop at x = 376 um whose output
already runs 250 um west to its functional loads, and the scan ports stand at
about x = 480 um on the south edge. The port's branch hangs from the far end
of that net and comes back east through 12 buffers. The hook's own repair
saw these ports at about +10 ps, because it refers the port budgets to a
different register near the mean arrival than a fresh session does. The
release 1.0 top has 78 ps on ``scan_out[16]``, so this did not show there.
The repair after global routing sees the path, and we adopted the step with
that open.

Not run
-------

The variant was built to the clock tree stage only, on release 1.0's
placement and lane views, not on the new top RTL with its reset copies. Its
route, extraction, sign-off, flat timing and scan shift simulation were not
run. Chains 17 and 18 start on synchronizer first stages, which the step
allows at the head of a chain and not at its end.

A defect of the step, found in the working build
------------------------------------------------

The first sign-off of the release 1.1 top (working build, top stages of
commit fd3c55a) failed ``structure``::

   FAIL  structure    5 of 6 items passed, 56 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": wire3993.A

Placement's repair had run the scan_out branch of chain 17 from its end flop
``u_cfg_stage2.command_data[46]`` through three repeaters, and hung the
flop's functional load ``_5773_`` (an inverter into ``stage_data[110]``) on
the last of them. The walk cut that branch at its first repeater and joined
it to the new chain end, and the turn of the chain ends then cut it again, so
``_5773_`` kept three repeaters and no driver. The two runs were stopped
there. In the variant above, on release 1.0's placement, the same move took
the functional loads on the scan_out branches of chains 16 (``_8836_``,
``_8711_``, ``_8710_``, ``_8682_``) and 17 (``_5866_``) to other flops, so the
variant's netlist differed in function at those five loads; its figures are
of cell counts and timing, which that does not change by much, but the
variant was never equivalent to the RTL.

Commit f522f19 gives each chain's scan_out branch a buffer of its own at the
end flop before the walk (``separate_scan_outs`` in
``flow/psr_top/cts_scan_ends.tcl``), so the repeaters stay with the flop's
functional loads, stops the turn from cutting the old end's branch, and
ends the hook's scan edits with ``check_driven_inputs``, which stops the
stage on any signal input without a driver. That assertion was run on the
defective clock tree database, where it stops on ``wire3993/A``, and on
release 1.0's, where it passes. The stage again::

   scan_ends: chain 16's scan_out branch leaves u_reset_control.logic_delay\[4\]$_DFF_P_ on a buffer of its own; the port's old net had 0 other loads
   scan_ends: chain 17's scan_out branch leaves u_cfg_stage2.command_data\[46\]$_DFF_P_ on a buffer of its own; the port's old net had 1 other loads
   scan_ends: chain 18's end flop u_in_fifo.g_word\[0\].word\[63\]$_DFF_P_ feeds its port's buffer directly
   scan_ends: every signal input has a driver

with 8,863 cells, 484 hold buffers (73 on scan paths), setup +56.5 ps at SS
and hold +36.8 / +14.0 ps at SS / FF, against 8,864, 485, and the same
slacks with the defect.

The lane's hook calls the same walk without ``separate_scan_outs``. On the
release 1.1 lane's placement no scan_out branch carries a functional load
(each of the four runs from its end flop through repeaters that feed only
the port, or straight to the port's buffer), and its sign-off passed
``structure`` and ``equiv``; a lane built again with another placement needs
the same step, which would change the lane's clock tree stage.
