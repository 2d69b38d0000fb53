Own checks after the top's ECO round
====================================

The own checks ran again on revision A once the top's ECO round had
repaired the hold paths into the lanes (``runs/psr_top_eco.rst``, flow of
commit db1fa5b). The lane is the signed-off one of ``runs/psr_checks2.rst``,
unchanged. Each script ran by hand with the arguments that ``make checks``
gives it, because a later change to the round's scripts had moved the
top's stamps, and make would have run the round again first::

   scripts/check_flat_timing.sh build/signoff/psr_top build/signoff/psr_lane build/checks/flat_timing
   scripts/scan_shift/run.sh psr_top build/psr_top/results/asap7/psr_top/base/6_final.odb build/checks/scan_shift/psr_top build/psr_lane/results/asap7/psr_lane/base/6_final.odb
   LANE_DATABASE=... TOP_DATABASE=... openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl
   LEVEL=psr_top DATABASE=... openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

Flat timing reads the top's sign-off folder of the run in
``runs/psr_top_signoff3.rst``, which wrote its netlist and parasitics before
its deck checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes at SS, TT and FF
     - FLAT TIMING PASS: setup +11.03 ps (SS), hold +28.40 ps (SS) and
       +3.29 ps (FF) in both modes, insertion and skew 557.4 and 54.8 ps
       (SS), 423.4 and 40.9 ps (TT), 347.4 and 34.1 ps (FF), over 18,714
       ``core_clk`` flops
   * - Scan shift, routed top with the lanes flat
     - SCAN SHIFT PASS: 19 of 19 chains shift 2,233 bits through at 10 ns
   * - Vt share and cell count
     - VT SHARE PASS: 115,572 cells (top 10,444, four lanes of 26,282),
       +5.1% against 110,000; 8.0% SLVT
   * - Floorplan of the top
     - FLOORPLAN PASS: 66.0% utilization, 6.09:1, 569 pins on their edges,
       channels of 10.04 um, chains of 679, 679 and 429 flops

Flat hold at FF was -0.03 ps before the round and is +3.29 ps after it, on
the same kind of path. The top's cell count rose by 15, the round's hold
buffers. The lane's scan shift, four-state and floorplan checks were not run
again: the lane and the RTL did not change since ``runs/psr_checks2.rst``.
The IR sum reads the top's whole sign-off report and stands in
``runs/psr_top_signoff3.rst``.
