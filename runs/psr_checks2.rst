Own checks on the signed-off revision A
=======================================

We ran every own check on the databases that passed sign-off: the lane of
*Lane sign-off, second whole run* and the top of *Top sign-off, second and
third runs* (flow of commit 605b498), with both levels' sign-off folders.
The scripts were those of commit a6b5200, which only prints the flat slack
to 0.01 ps instead of 0.1.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, top with the lanes flat (``check-scan-psr_top``)
     - ``SCAN SHIFT PASS: 19 of 19 chains shift 2233 bits through, at a 10.0 ns period``
   * - Scan shift, lane (``check-scan-psr_lane``)
     - ``SCAN SHIFT PASS: 4 of 4 chains shift 2233 bits through``
   * - Four-state (``check-four-state``)
     - pass, 0 unknown samples over 818 results
   * - Cells and SLVT (``check-vt-share``)
     - pass: lane 26,282 cells, 8.3% SLVT; top 10,429 cells, 4.5%; resolver
       115,557 cells, +5.1% against 110,000, 8.0%
   * - Floorplan, top and lane (``check-floorplan-*``)
     - pass: top 66.0%, 6.09:1, channels 10.04 um, 569 pins on their edges;
       lane 56.9%, 2.23:1, 246 pins
   * - IR sum (``check-ir-sum``)
     - pass: 1.6% VDD and 1.62% VSS against 3%
   * - Flat timing (``check-flat-timing``)
     - FAIL in 2 of 6 sessions (hold at FF, both modes)

Flat timing
-----------

The five unannotated drivers of the first run are gone (every session reads
``0 drivers unannotated, 0 partially``), since the clock step now removes
padding buffers without loads. The figures:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func SS
     - +11.03
     - +21.48
     - 557.4
     - 54.8
   * - shift SS
     - +460.65
     - +21.48
     - 557.4
     - 54.8
   * - func and shift TT
     - –
     - –
     - 423.4
     - 40.9
   * - func FF
     - +282.2
     - -0.03
     - 347.4
     - 34.1
   * - shift FF
     - +676.62
     - -0.03
     - 347.4
     - 34.1

Insertion and skew count 18,714 core_clk flops, 17,356 of them in the
lanes, against 595 ps and 100 ps. The hold miss is one lookup input of
lane 2::

   Startpoint: lookup2_valid (input port clocked by core_clk)
   Endpoint: u_lane2/request_valid$_SDFF_PN0_
                           289.90  289.90   clock network delay (propagated)
                             0.00  289.90 v input external delay
        1    1.16    5.79   10.19  300.95 v input207/Y (BUFx2_ASAP7_75t_L)
        1    6.74   20.37   14.65  315.60 v u_lane2/input132/Y (BUFx2_ASAP7_75t_L)
        1    7.95   23.64   26.37  341.97 v u_lane2/_29137_/Y (AND2x2_ASAP7_75t_L)
                                   346.95   data arrival time
                           336.04  336.04   clock network delay (propagated)
                                   346.98   data required time
                                    -0.03   slack (VIOLATED)

The top's sign-off times the same input against the lane's Liberty view
and reads +3.5 ps as the worst hold of the whole top. In the flat session
the top's SDC takes as its port reference the register nearest the mean
arrival of all 18,766 clocked pins, 310.6 ps at FF (a debug print of
``::clock_arrival::measure`` and ``::clock_arrival::chosen`` in a copy of
the script)::

   DEBUG chosen core_clk,u_lane3/u_range_table.g_entry[11].base[3]$_DFF_P_/CLK
   DEBUG means default 3.1061268646579423e-10 registers 18766

For hold, that reference's clock arrives early, with the 5% early derate,
at 289.9 ps, and lane 2's request register late, with the 5% late derate,
at 336.0 ps, and the report credits no clock reconvergence pessimism
(0.00). Flat timing thus adds the derates over the lanes' own trees, which
the lane's views carry as fixed arcs, and this input comes out negative
where the top's own run reads no hold slack under +3.5 ps.

The miss stands in
``signoff/pending`` as ``flat_timing``. A delay buffer ahead of lane 2's
``lookup2_valid`` pin, in an ECO round on the routed top, would mend it.
That round is not written: a trial on the first routed top placed 103
repair cells, but its detailed route reached 61,826 violations at 20% of
its first pass, once with every net's guides kept and once with only the
changed nets', and was stopped both times.
