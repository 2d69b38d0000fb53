Release 1.2 top, trial build on the first rebuilt lane
======================================================

The top built from synthesis in the working build on the views of the
release 1.2 lane of ``runs/psr_lane_12.rst``, by ``LANE_SOURCE=routed make
psr_top-final psr_top-views psr_top-revb psr_top-revb-views NUM_CORES=8``
at commit 952c4b0's flow, beside the lane's first sign-off run. That lane
carries the netlist defect fixed at commit a94c845, and its ECO round had no
hold repair yet, so this top is a trial: it shows how the top meets the new
lane, and nothing of it is signed off. The top's ECO round no longer moves
lane 1's clock buffer to SLVT.

What the stages gave
--------------------

Synthesis to the final database took 1 h 25 min from 08:04, of which the detailed route
47 min (5 h 09 min CPU). The clock tree stage::

   scan_ends: chain 16's scan_out branch leaves u_cfg_stage0.command_data\[59\]$_DFF_P_ on a buffer of its own; the port's old net had 0 other loads
   scan_ends: chain 17's scan_out branch leaves u_cfg_stage2.command_data\[42\]$_DFF_P_ on a buffer of its own; the port's old net had 0 other loads
   scan_ends: chain 18's end flop u_in_fifo.g_word\[0\].word\[63\]$_DFF_P_ feeds its port's buffer directly
   scan_ends: every signal input has a driver
   [INFO RSZ-0032] Inserted 690 hold buffers.

The ECO round on the routed top (``flow/psr_top/eco_lane_hold.tcl`` only)::

   eco: start slow setup 98.7 ps, hold 27.8 ps
   eco: start fast setup 318.3 ps, hold -12.7 ps
   eco: checker over 6 pieces, 0 markers between touched and other nets, on 0 nets
   eco: end slow setup 98.7 ps, hold 27.8 ps
   eco: end fast setup 318.3 ps, hold 1.6 ps

Hold buffers in the final database (``scripts/probes/hold_targets.tcl``):
835 in all against release 1.1's 600, of which 99 reach only scan inputs
(target at most 100; release 1.1: 88), 77 lane pins and 428 other cells. No
instance shares a net's name. Two hand probes on both final databases
show where the growth sits. By the pin each buffer finally reaches: the
translate stages' ``lookup_index`` and ``lookup_port`` registers 42 and 41
(release 1.1: 19 and fewer than 16), ``INVx2`` inputs 97 (20), ``AO21x1``
inputs 58 (36), the top's input port buffers 210 (250). By what drives each
buffer chain's first buffer: the lanes' ``member_index`` and
``member_port`` pins 33 and 31 (19 and 13), flops 161 (117), ``INVx2``
outputs 38 (fewer than 8). Part of the growth is therefore on paths out of
the lanes; why their outputs now leave earlier against the top's
registers, in the lane's new clock tree or in the top's padding of the lane
clocks, was not traced in this session.

Revision B round
----------------

The top's revision B round on this trial's final database
(``flow/psr_top/eco_revb.tcl`` and ``eco_lane_hold.tcl``) routed clean at
its second attempt, and then its own check stopped it::

   eco: start fast setup 292.4 ps, hold 1.6 ps
   eco: checker over 3 pieces, 0 markers between touched and other nets, on 0 nets
   cells_added 176
   cells_moved 10
   cells_start 9622
   added_or_moved_pct 1.93
   nets_altered_untouched 1
   Error: eco_retry.tcl, 44 eco: 1 untouched nets have other wires than before (build/psr_top/reports/asap7/psr_top/revb/6_1_fill.rpt)

So the round added or moved 1.93% of the top's instances, against a limit
of 2% (release 1.1: 1.80%), and one net that the round did not touch came
out with other wires (``_0021_`` in the round's report). The round's check is what should stop it; why that net
moved was not read in this session.

Clock insertion: an estimate, not the check
-------------------------------------------

The flat timing check needs both levels' sign-off folders, which this trial
does not have. Two probes give an estimate instead.
``scripts/probes/clock_spread.tcl`` reads the late clock arrival at SS over
each lane's flops, as the flat check does. ``scripts/probes/lane_clock_pins.tcl``
reads the late arrival at each lane's clock pin in the top, the worst over
the loaded scenes, which is not the check's corner; only its differences
between the two tops are used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (working build)
     - Release 1.2 trial
   * - Lane flops, late arrival at SS: earliest, latest, spread
     - 229.9, 276.7, 46.8 ps
     - 208.3, 282.0, 73.6 ps
   * - Lane clock pins in the top, lanes 0 to 3
     - 746.3, 702.3 (lane 1's buffer on SLVT), 738.6, 752.1 ps
     - 742.8, 751.9, 735.0, 741.5 ps

Release 1.1's flat insertion, 591.9 ps at SS, was lane 3's. In the trial the
latest lane pin is lane 1's, 0.2 ps before release 1.1's latest, and the
lane's own latest flop is 5.3 ps later, so the flat insertion would be about
597 ps: over the specification's 595 ps and the release's 570 ps. The
entries' gated trees have less sink wire (30.6 against 44.7 um at the clock
tree stage) but keep their depth, and the latest flop is still an entry's.
The lane's earliest flop is the command register, now fed one stage nearer
the root, which widens the lane's spread to 73.6 ps; the flat skew limit is
100 ps. This is the main open item of the release: the insertion has to come
down in the lane's or the top's clock tree step (a clock cell's Vt chosen
there, not in an ECO round), and the flat check decides it.

Clock Vt, by probe
------------------

``scripts/probes/clock_vt.tcl`` reads the same arrivals on a final database
with its SPEF, swaps every buffer, inverter and clock gate of the built
``core_clk`` tree to another Vt in memory, reads them again, and prints
``report_power`` at both loaded corners (no activity file, so those power
figures only compare the two trees). On this trial's top and on the lane of
``runs/psr_lane_12.rst``, with SLVT::

   lane: CLOCKVT clock cells 1019: BUFx12_ASAP7_75t_L 597 ICGx1_ASAP7_75t_L 51 ...
   lane: CLOCKVT built flops min 208.3 (u_config.data[57]$_DFF_P_/CLK) max 282.0 (u_range_table.g_entry[2].limit[7]$_DFF_P_/CLK) spread 73.6
   lane: CLOCKVT swapped 826 cells to SL
   lane: CLOCKVT swapped flops min 179.3 (u_config.data[57]$_DFF_P_/CLK) max 240.6 (u_range_table.g_entry[2].limit[19]$_DFF_P_/CLK) spread 61.3
   top:  CLOCKVT built flops min 520.1 (u_cfg_stage1.command_lane[0]$_DFF_P_/CLK) max 556.4 (u_cfg_stage2.command_data[48]$_DFF_P_/CLK) spread 36.3
   top:  CLOCKVT built u_lane1/core_clk late arrival 751.9
   top:  CLOCKVT swapped 333 cells to SL
   top:  CLOCKVT swapped flops min 445.7 (u_cfg_stage1.command_lane[0]$_DFF_P_/CLK) max 478.5 (u_cfg_stage2.command_data[48]$_DFF_P_/CLK) spread 32.8
   top:  CLOCKVT swapped u_lane1/core_clk late arrival 655.8

The lanes' clock pins came 93 to 96 ps earlier with the top's tree in SLVT,
against 41 ps for the lane's latest flop with the lane's tree in SLVT. The
clock group's power at SS went from 1.62 to 2.32 mW in a lane (four lanes)
and the total from 20.8 to 21.4 mW at the top. So the top's tree step now
builds its tree from the SLVT buffer (``flow/psr_top/cts.mk``) and the lane
keeps LVT. The probe's swap is an estimate: the built tree is balanced and
padded again in its own step, which the next top build measures.

Clock tree Vt at the clock tree stage
-------------------------------------

Two tops were built from this trial's synthesis on the same lane views (the
lane of ``runs/psr_lane_12.rst``), each in a checkout and build folder of its
own at 6 and 4 threads, and read at the clock tree stage (``4_1_cts.log``,
placement parasitics). The balance goal is the latest lane's pin arrival plus
the lane's mean insertion (198.4 ps at SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Goal at SS
     - Top registers at FF, mean
     - Lane registers at FF, means
     - Hold buffers
     - Setup after repair
   * - LVT throughout (this trial)
     - 541.2 ps
     - 330.7 ps
     - 327.6 to 332.5 ps
     - 690
     - +54.4 ps
   * - SLVT throughout
     - 491.6 ps
     - 324.5 ps
     - 311.1 to 315.5 ps
     - 791
     - +72.2 ps
   * - SLVT on the shared trunk only, LVT below the lane nodes
     - 497.3 ps
     - 316.0 ps
     - 313.2 to 317.5 ps
     - 688
     - +58.8 ps

With the whole top tree in SLVT, the top's registers came 9 to 13 ps after
the lanes' at FF, since the lane's LVT tree shrinks more from SS to FF than
the top's SLVT one, and the repair added 101 hold buffers for it. With SLVT
only from the clock port to the lane nodes, the path both levels share, and
LVT below them on both sides, the goal is 43.9 ps earlier than with LVT
throughout, the two levels stay balanced at FF, and the hold buffers are as
before. That tree is adopted (``flow/psr_top/cts.mk``,
``flow/psr_top/cts_trunk.tcl``). Its routed and flat figures come from the
next top build.

The adopted tree, routed
------------------------

The top with the adopted tree went on from its clock tree stage in its own
checkout and build folder (6 threads, the lane views of
``runs/psr_lane_12.rst`` as before). Its detailed route took::

   Elapsed time: 59:34.40[h:]min:sec. CPU time: user 18638.72 sys 917.47 (547%). Peak memory: 14657828KB.

beside the lane's route. Its ECO round (``eco_lane_hold.tcl``) ended::

   eco: end slow setup 101.4 ps, hold 27.6 ps
   eco: end fast setup 319.0 ps, hold 2.3 ps

``scripts/probes/hold_targets.tcl`` counts 824 hold buffers in the final
database (the LVT trial: 835), 100 of them on scan inputs (target at most
100, met at its edge), 76 on lane pins and 419 on other cells.

Flat timing on it: the sign-off's ``parasitics`` check of this top alone
(``--only parasitics``, its own ``--out``), which writes the final netlist
and the SPEF of each corner, and the lane's whole sign-off run of the rebuilt
lane, read by ``scripts/check_flat_timing.sh``. The lane views under the top
are those of the lane before its rebuild from the clock tree stage, whose
tree is the same (529 hold buffers at the stage, flop arrivals as before);
so these figures are a trial's, not the release's::

   FIGURE flat_clock_insertion_ps_func_SS 548.4
   FIGURE flat_clock_skew_ps_func_SS 88.4
   pass setup func SS: worst slack 72.18 ps
   pass hold func SS: worst slack 27.65 ps
   FIGURE flat_clock_insertion_ps_func_TT 420.3
   FIGURE flat_clock_skew_ps_func_TT 66.1
   FIGURE flat_setup_slack_ps_func_FF 324.94
   FIGURE flat_hold_slack_ps_func_FF 2.31
   FIGURE flat_clock_insertion_ps_func_FF 349.3
   FIGURE flat_clock_skew_ps_func_FF 53.9
   FLAT TIMING PASS

The flat insertion at SS is 548.4 ps with no Vt edit on any clock cell
(target at most 570 ps; release 1.1: 591.9 ps with the edit), and the skew
88.4 ps (limit 100 ps; release 1.1: 54.6 ps). The skew is the lane's own
flop spread (73.7 ps) plus the top's, so it has less room than in release
1.1. Flat hold at FF is +2.31 ps, the top's own +2.3 ps (release 1.1: +6.74
ps flat).

The check first failed on this pair: 5,624 of the lane's drivers had no
parasitics, all in the read-back groups that release 1.2 keeps as modules,
whose flat names hold a slash (``u_range_table.g_read_group[0].u_group/_264_``),
which ``read_spef -path`` split. The check now renames such names alike in
run-time copies of the netlists and SPEFs (``scripts/check_flat_timing.sh``,
*Names with a slash*); the figures above are from that version, with 0
drivers unannotated.

Revision B's rewired net
------------------------

The net ``_0021_`` that stopped the revision B round feeds inverter
``_4947_``, which the round's hold repair swapped from ``INVx1_ASAP7_75t_L``
to ``INVx1_ASAP7_75t_SL``, a cell of the same footprint, so the round did not
count the net as touched. A probe on the round's start database did the same
swap between ``global_route -start_incremental`` and ``-end_incremental``::

   PROBE start wire 63
   PROBE after swap wire 63
   PROBE after end_incremental wire none

The incremental global route destroys the wire of each net that an edit
marked. The net was then neither routed as touched nor held, so the router
routed it as an untouched net. The round now routes such nets with the
touched ones and counts them as rerouted (``flow/eco/eco_round.tcl``,
*Nets whose wires the incremental global route removed*); the summary's check
on untouched nets is unchanged. Not yet run on a rebuilt top.

Release run and the hold repair's margin
----------------------------------------

The release run (``runs/make_signoff.rst``, *Release 1.2, the release run*)
built the top from synthesis on the rebuilt lane's views with the adopted
tree and both fixes: synthesis to global route 27 min, detailed route at 8
threads::

   Elapsed time: 47:02.70[h:]min:sec. CPU time: user 18003.65 sys 943.18 (671%). Peak memory: 13432464KB.

Revision A's ECO round (``flow/psr_top/eco_lane_hold.tcl``, hold margin 0)
ended::

   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 80 nets to route, 10230 held with 183507 shapes
   eco: end slow setup 182.5 ps, hold 13.0 ps
   eco: end fast setup 320.6 ps, hold -1.5 ps

and the top's sign-off failed on that one path::

   FAIL  slack        34 of 36 items passed, 96 s
           fail hold/func/FF: -0.001553 ns (at least 0), scan_in[17] to u_reset_control.lane_reset_n[2]$_DFF_P_/SI; 1 of 4278 endpoints miss, by 0.001553 ns in all

The path already read -1.46 ps on the routed database before the round. The
repair's own table passed through it (``-1.460`` at its 20th iteration,
endpoint ``u_reset_control.lane_reset_n[2]$_DFF_P_/SI``) and ended at
+0.046 ps over all endpoints, yet the path came out of the round with the
same cells and delays (``scan_in[17]``, ``hold5631``, ``wire5596``,
``wire5595``): the repair read it otherwise than the round's timing after
routing, which we did not trace further. Its ECO round's margin of 0 left
no room for that. Commit b718222 sets the repair's margin to 3 ps, twice the
miss.

With that commit the top was built again from its ECO stage in a working
build that holds copies of the release run's lane and top folders (the
round at 4 threads)::

   [INFO RSZ-0046] Found 71 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 152 nets to route, 10192 held with 183160 shapes
   eco: 0 routing violations, on 0 signal nets
   eco: end slow setup 182.5 ps, hold 33.8 ps
   eco: end fast setup 320.5 ps, hold 0.2 ps

The scan path now runs through a new ``HB4xp67`` hold buffer (+38.96 ps at
FF). The worst hold path at FF is then ``u_cfg_stage1.command_data[26]`` into
``u_translate1.u_sram.u_macro/wd_in[26]`` at +0.23 ps, which read +0.12 ps
before the round: the repair, asked for 3 ps, left it below, as it left the
scan path in the release run. So the margin mended the one failing path but
does not give the 3 ps it asks for everywhere; a repair that reads its
targets from the routed round's own timing is still to be written.
``scripts/probes/hold_targets.tcl`` counts 865 hold buffers in this top, 85
of them on scan inputs (release run's top: 831 and 85; target at most 100).

Revision B's round in the release run, on the release run's revision A
(margin 0), routed its 330 nets in one attempt with 0 markers, where
release 1.1's took five, so the fix of *Revision B's rewired net* held::

   eco: 330 nets to route, 10142 held with 182403 shapes
   eco: 0 routing violations, on 0 signal nets
   eco: checker over 11 pieces, 0 markers between touched and other nets, on 0 nets
   eco: end slow setup 46.6 ps, hold 35.4 ps
   eco: end fast setup 191.4 ps, hold 0.1 ps

Not run
-------

The top's sign-off runs and the flat timing check, which reads both levels'
sign-off folders, so the flat clock insertion without the SLVT edit (target
at most 570 ps) is not yet known. The top is built again on the fixed lane
in the release run.
