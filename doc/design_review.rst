Navarrete-PSR design review
===========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the levels,
the clock and power plans, and the design's own hazards. Only faults that
could be shown with a failing case were kept. R1 to R11 come from that review
and were fixed in the plan, which is now *Navarrete-PSR specification*. RA-1
to RA-4 come from a second review of the plan once the interface
specification was written, and each is fixed in *Navarrete-PSR interface*.
Any later change to the architecture is reviewed the same way and adds its
rows here.

Bench cases R1 to R7 and RA-1 to RA-4 carry their row's name and print a
``CASE`` line when they run. Every bench run named below passed on the RTL of
commit f2c6a2d, in the function sign-off of both levels. Rows whose covering
run has not been made yet say so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pipeline had registers at edges 0 to 11, twelve stages, so a lookup
       in cycle *n* left in cycle *n* + 12. The revision B fallback register
       would then have made *n* + 13, over the 12-cycle bound.
     - serious
     - The SID bank samples the index add and arbitration directly, which
       removes one register. Latency is *n* + 11 and the twelfth cycle is in
       reserve.
     - Bench case R1, an assertion in every run that each result leaves
       exactly 11 cycles after its lookup, in every run.
   * - R2
     - Entry 5 holds 16,000 to 16,999 with start 0, and label 16,500 hits it in
       the compare. A write moves the entry to base 20,000 with start 200
       before the select, which computes 16,500 - 20,000 + 200 and gives
       index 796 in 10 bits, with no flag.
     - serious
     - A lookup whose compare saw the old entry and whose select sees the new
       one returns busy. The cycle in which it applies was corrected by RA-1.
     - Bench cases R2, R2-BOTH-HIT, R2-NEW-HIT, R2-SAME and R2-LOWER, run
       ``test=race``.
   * - R3
     - The macros have no bit mask. Writing SID index 37 alone, with the other
       half of its word at 0, overwrote index 36 with an all-zero entry, a
       correct codeword with its valid bit clear, in all four lanes.
     - serious
     - Every table write is a whole word (two SID entries or four member
       slots), and the interface says so.
     - Bench case R3, one word written and both halves and all four slots
       read back, with lookups on the neighboring entry, run
       ``test=extremes``.
   * - R4
     - The lane's 2-bit action had no explicit-null code. The top could not
       form IPv4 explicit null (label 0) or tell it from IPv6 explicit null
       (label 2).
     - serious
     - Four action codes: swap, pop, IPv4 explicit null and IPv6 explicit
       null.
     - Bench case R4, one lookup for each action code, run
       ``test=extremes``.
   * - R5
     - Sums at the table limits wrapped silently. A range of 16,000 to 16,999
       with start 100 gave label 16,950 the index 1,050, read as 26. A member
       base of 4,090 with 64 slots reached slot 4,153, read as 57. A block
       base of 1,048,000 plus index 576 gave label 0.
     - minor
     - Each carry is flagged at lookup (no range match, member invalid,
       outside the block), and the interface states the configuration rule.
     - Bench case R5, lookups at each limit, run ``test=extremes``.
   * - R6
     - With a 16-entry FIFO at write pointer 13 and read pointer 11,
       ``cfg_rst_n`` alone cleared only the write side, and the core side read
       the five stale beats as a new command. ``core_rst_n`` alone left
       ``cfg_in_ready`` high during the reset.
     - serious
     - Either reset empties both FIFOs, synchronized into both domains, and
       ``cfg_in_ready`` and ``cfg_out_valid`` stay low until both domains have
       left reset. The interface gives the minimum reset length in both
       clocks.
     - Bench case R6, each reset alone at its minimum length in each cycle of
       a FIFO transfer, then the first access after it (R6-CORE, R6-CFG and
       R6-BOTH, each on the input and the output FIFO), run
       ``test=reset_fifo``.
   * - R7
     - With every write waiting 16 cycles at full lookup rate, a core reset
       after the second neighbor table was written left tables 0 and 1 new and
       2 and 3 old, and the host could not see it.
     - serious
     - The host must reload every table after a core reset. The range valid
       bits clear, and no lookup resolves until then.
     - Bench case R7, a core reset in mid-broadcast, with every lookup
       returning no range match until the reload, run ``test=reset_cut``.
   * - R8
     - The strip averages 2 W/mm2, but the lanes carry about 275 mW in
       0.088 mm2, or 3.1 W/mm2. With one feed point per bump and bumps 50 um
       apart, the top's drop was estimated at about 5.3% against 3%.
     - serious
     - Each rail's bumps are about 35 um apart over the lanes, each bump is fed
       across its pad, and the 3% is shared as 2.2% in the top and 0.8% in
       the lane.
     - The ir check at both levels in the first full sign-off run, not made
       yet. A drop estimate on the placed top is recorded in *Top power grid
       against a drop estimate*; it is not the sign-off figure.
   * - R9
     - Four 2:1 lanes at 52% make a strip 893 um wide. At 6:1 its band is
       35 um high, less than the 42 um neighbor SRAM.
     - minor
     - Lanes of 2.2:1 (221 x 100 um core), a 46 um band and a strip of about
       930 x 156 um, with the reason in *Navarrete-PSR specification*,
       section Floorplan.
     - The project's floorplan check (``scripts/check_floorplan.tcl``), which
       passed on the placed lane (2.23:1, 54%) and the placed top (6.09:1,
       channels of 10.04 um).
   * - R10
     - The top had no rows above the lanes for its lookup port buffers. The
       buffers for lanes 1 and 2 would have stood in the channels, up to
       112 um from their ports.
     - minor
     - A 5 um strip of rows above the lanes.
     - The lookup input timing of the placed top, which met the 377 ps
       budget at placement (top worst slack +6.9 ps, ideal clocks); the
       routed figure is not made yet.
   * - R11
     - The reserved east band had no clock leaf. A revision B register for
       pipe 2 would have needed a new clock cell, which the frozen tree does
       not allow.
     - minor
     - Pipe 3's result registers stand at the east end of the band. Pipe 2's
       longest result net is estimated at about 330 ps of the 443 ps left at
       472 ps, so no register is planned.
     - The revision B ECO run and its timing report, not made yet.
   * - RA-1
     - Entry 0 holds 16,000 to 16,999 with start 0. A write in cycle *t* moves
       it to 15,000 to 15,999, and its flops change at the end of *t*.
       Lookup A (label 16,005) compares in *t* against the old entry and
       selects in *t* + 1 against the new base, which gives index 1,005. That
       is a legal index, and A was forwarded as another prefix with no flag.
       The plan flagged instead the lookup in select during *t*, which had
       read the old entry in both stages.
     - serious
     - The written-entry mask is registered with the write. The lookup in
       select in the next cycle whose hit vector holds the entry returns busy.
     - Bench cases RA-1, RA-1-SPARSE and RA-1-EVERY-ENTRY, runs ``test=race``
       and ``test=workload``.
   * - RA-2
     - After ``core_rst_n`` alone, the rest of a cut configuration packet was
       decoded as a new packet. A data beat read as a range-write header would
       plant a valid range entry in all four lanes. A read-back packet cut
       before its last beat left the host waiting.
     - serious
     - The ``cfg_clk`` side keeps an in-packet bit for each direction, cleared
       only by ``cfg_rst_n``. After a core reset the input beats through
       ``last`` are discarded, and a cut read-back packet is closed by the
       error beat ``0xF000_0000_0000_0000`` with ``last``.
     - Bench cases RA-2-INPUT and RA-2-OUTPUT, run ``test=reset_cut``.
   * - RA-3
     - ``cfg_rst_n`` alone could cut a broadcast after lane 0's copy was
       written. The four copies then differed, and no reload was required
       after that reset.
     - serious
     - The broadcast stages, the lanes and the done tracking are reset only by
       ``core_rst_n``. A started word finishes in every copy, and the engine
       takes no new beat until all copies have answered.
     - Bench case RA-3, four trials, run ``test=reset_cut``.
   * - RA-4
     - ``cfg_in`` accepted beats while the engine behind it was already in
       reset. The core-side synchronizer acts within 1.9 ns, the ``cfg_clk``
       side only after its second edge at 4 ns, so two beats were accepted and
       discarded.
     - serious
     - Each domain stops first and resets later. The core side enters reset
       eight ``core_clk`` cycles after its synchronizer (at least 9.4 ns),
       after ``cfg_in_ready`` is low (at most 6 ns). The minimum reset length
       of 32 ns (16 ``cfg_clk`` and 34 ``core_clk`` cycles) includes this
       delay.
     - Bench case RA-4, a port monitor in every run and a stream case in run
       ``test=reset_cut``.

Release 1.1
-----------

Release 1.1 recovers area and power on the released block: the scan chains
follow the clock tree, the lane's configuration read-back is fixed at its
cause, and each lane and translate stage takes its own copy of the core
logic reset register. The plan for it was reviewed against the released
design's figures, and five findings were kept. The bench of release 1.0 is
held unchanged for this release, so no row adds a bench case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.1-1
     - If the copied register were the second flop of the core reset's
       two-flop synchronizer, eight second stages spread along the band
       behind one first stage could resolve a metastable level differently
       and leave reset in different cycles.
     - high as reported; not a fault
     - None needed. The copies are taken from the last stage of the
       eight-stage delay line after the synchronizer, loaded from
       ``logic_delay[6]``, so their input is synchronous and timed over a
       whole cycle. The plan and the RTL comment say so.
     - The reset path's slack before and after (``runs/psr_top_reset_copies.rst``)
       and the locked bench's reset runs in the function sign-off.
   * - R1.1-2
     - With 3,000 fewer buffers in a lane, the SLVT share would rise above
       the 32% limit.
     - medium as reported; not a fault
     - None needed. The case assumed a lane near 28% SLVT. The released lane
       had 8.3%, and the recovered lane is still far below the limit.
     - The Vt share check, which now runs on revision B as well as
       revision A in ``make signoff``.
   * - R1.1-3
     - The address and reset copies add mutation sites that reach only their
       own consumers, and the locked bench cannot gain a case, so a new
       survivor would have no answer.
     - medium
     - The function sign-off with mutants ran on each RTL change before any
       rebuild. Survivors that no legal input can expose get a formal proof,
       and those that the locked bench misses are listed as open.
     - The function sign-off runs named in ``runs/rtl_freeze.rst``, section
       *Release 1.1*, and ``make check-proofs``, whose read-back proof
       (``tests/range_readback.sby``) fails on each of the three survivors
       of the read-back (in release 1.2, on faults of the same kinds written
       for the grouped read-back, ``tests/range_readback_fault.sh``).
   * - R1.1-4
     - With about 450 fewer hold buffers the top has fewer instances, so the
       same revision B edit is a larger share of the 2% late-change limit,
       and a fallback register at pipe 2 would move its result to *n* + 12,
       which the locked bench would see.
     - low to medium
     - Revision B closes without a register on the new databases, as on
       release 1.0, and the 2% is counted from the rebuilt database.
     - The ECO limits check and the sign-off's ``frozen`` and ``goals``
       checks of revision B.
   * - R1.1-5
     - Chains formed after the clock tree are not in the placed design that
       CI checks, and a scan shift at 10 ns on both clocks would pass a chain
       that mixes ``core_clk`` and ``cfg_clk``.
     - low
     - The placement-stage stitch stays, so CI keeps its chain check, and the
       floorplan check in ``make signoff`` follows every chain on the final
       databases of both levels and both revisions (count, ports, one domain
       per chain, lengths within one flop in a domain).
     - ``tests/floorplan_faults.sh``, whose planted ``chain_domain`` and
       ``chain_length`` faults fail the check on the top's database.

One more failing case was found by the first sign-off of the release 1.1 top,
not by the review:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1.1-1
     - Placement's repair may hang a functional load on the repeaters
       between a chain's end flop and its ``scan_out`` port. The scan order
       along the tree moves that branch to the new chain end, and the load
       with it; at the top the turn of the chain ends then cut it off, and
       ``_5773_`` (into ``stage_data[110]``) was left without a driver.
     - high (function)
     - At the top, each chain's ``scan_out`` branch gets its own buffer at
       the end flop before the walk, the turn no longer cuts the old end's
       branch, and the hook stops on any undriven signal input
       (commit f522f19). Release 1.2 gives the lane's clock tree step the
       same buffer and check (``flow/lib/clock_scan_ends.tcl``).
     - The sign-off's ``structure`` and ``equiv`` checks of both levels;
       ``runs/psr_top_scan_order.rst``, *A defect of the step*; for the
       lane, ``tests/lane_scan_ends_fault.sh``, whose planted undriven input
       stops the step.

Release 1.2
-----------

Release 1.2 brings the range entries back together at their cause, the
read-back's structure, and keeps release 1.1's savings. The plan for it was
reviewed against release 1.1's run records, and five findings were kept. The
bench of release 1.0 is still held unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.2-1
     - The SLVT edit on lane 1's clock buffer would break revision B's
       frozen clock tree, and without it revision A would read over 595 ps
       of flat insertion.
     - high as reported; not a fault
     - None needed: the edit was part of revision A's ECO round on the
       routed top, so revision B started from a database that held it and
       touched no clock cell. Release 1.2 drops the edit
       (``flow/psr_top/rules.mk``), reads the flat insertion on revision A's
       final database, and a clock cell that needs another Vt gets it in the
       clock tree step, not in an ECO round. Without the edit, release 1.2's
       first top read about 597 ps by probe, so the top's tree step now builds
       the trunk that both levels share from the SLVT buffer and keeps each
       level's own branch LVT (``flow/psr_top/cts.mk``): the balance goal at
       SS fell from 541.2 to 497.3 ps at the clock tree stage, with SS and FF
       still balanced.
     - The flat timing check on revision A's final databases and the
       sign-off's ``frozen`` check of revision B.
   * - R1.2-2
     - The route-time fix alone would leave the release run near 6 h, since
       the lane's detailed route explains only part of release 1.1's growth.
     - medium
     - The release run's record gives its time by stage against release
       1.1's, names the stages that grew (the top's two sign-off runs side
       by side, the top's revision B round, the lane's sign-off runs done
       twice across parts) and why; the lane's route is held to 1 h 30 min
       at 8 threads with its CPU time, since wall times differ between
       machines.
     - The release run's record in ``runs/make_signoff.rst``.
   * - R1.2-3
     - A variant that costs the range compare 11 ps would pass every other
       row and fail only at routed sign-off, two hours later.
     - medium
     - Every variant that reached global route has its compare slack read
       there at SS, and a variant below release 1.1's +10.9 ps is rejected
       before a detailed route.
     - ``runs/psr_lane_variants.rst`` (the chosen variant: +38.6 ps).
   * - R1.2-4
     - The power target of 78.48 mW was stricter than the wire target:
       250,000 um of wire gives about 78.53 mW at release 1.1's slope.
     - low
     - The target is at most 78.55 mW, derived from the wire target.
     - The lane sign-off's power figure at the workload. The release 1.2
       lane draws 78.78 mW with 240,590 um of wire: the saved wire lies on
       the range entries' gated trees and data nets, which hardly switch in
       the workload, so the power did not follow it (``runs/psr_lane_12.rst``,
       *Power against the wire*). The target is missed and listed open.
   * - R1.2-5
     - Hold-buffer targets of 1,000 a lane and more at the top could not see
       a variant that gives back 415 buffers.
     - low
     - At most 650 for the lane and 100 for the top's scan inputs, release
       1.1's figures with room for run-to-run spread.
     - ``scripts/probes/hold_targets.tcl`` on the final databases, in the
       lane's and the top's build records.
