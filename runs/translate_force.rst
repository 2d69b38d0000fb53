Neighbor table: the forced access in its 17th cycle
===================================================

The rule
--------

*Navarrete-PSR interface*, *Where requests meet*: a configuration access that
has waited 16 cycles takes the bank in the next cycle regardless, counting
from the cycle in which the lane or neighbor table receives the command, so
the access is made at the latest in its 17th cycle there. The rule is one
rule for the lanes' SID and member banks and for the neighbor tables.

The cause
---------

In ``rtl/top/psr_translate.sv`` the table's arbitration forced the access at
``pending && wait_count == 5'd16``. ``pending`` is set, and ``wait_count``
cleared, at the end of the receipt cycle, so ``wait_count`` is 0 in the 2nd
cycle and 16 only in the 18th: a waiting neighbor write was forced one cycle
late, and where the 17th cycle was the last one that a lookup needed, no
lookup was flagged busy at all. The lane's agent
(``rtl/lane/psr_lane_config.sv``) forces at ``wait_count == 4'd15`` under the
same counting (cleared in the receipt cycle by ``accept``, counting while
``pending``), which is the 17th cycle, and so meets the rule; it is the only
other counter of the 16-cycle wait in the RTL (``grep`` for ``force`` and
``wait_count`` over ``rtl/``). The SID and member banks take the lane's one
``force_access``.

The change
----------

``forced = pending && wait_count == 4'd15``, with ``wait_count`` four bits
wide, as in the lane: it never passes 15, since the access is granted there.
The register list of the ``entry_live`` proof holds ``wait_count``, so its
width constant (``STATE_BITS``) went from 720 to 719.

The bench
---------

The bench case BUSY-NEIGHBOR-GAP-17 at the end of ``test=busy``: every lookup
of every pipe needs its neighbor table except in one cycle of every 17, at an
offset drawn again for each pipe and word, over 80 neighbor words. A copy that
receives a word in its free cycle can't use it and finds no other free cycle
before its 17th, where one lookup must be busy.

On the RTL before the change, with this bench
(``signoff run signoff/psr_top.toml --only design,bench -j 2``, own
``--out``), the run failed::

   ERROR at 24129.956 ns, core edge 25589: BUSY-NEIGHBOR-GAP-17: no busy lookup in 80 neighbor words with one free cycle in 17, so an access received in the free cycle waited past its 17th cycle
   CASE BUSY-NEIGHBOR-GAP-17 0 busy lookups over 80 neighbor words x 4 copies with one free cycle in 17
   BENCH FAIL 1 errors

On the RTL after the change::

   CASE BUSY-NEIGHBOR-GAP-17 16 busy lookups over 80 neighbor words x 4 copies with one free cycle in 17

Function sign-off with mutants
------------------------------

Both levels, on the changed RTL and bench, before any rebuild, three threads
each, each with its own ``--out``::

   signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out <folder>
   signoff run signoff/psr_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out <folder>

psr_top::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 354 s
           note: survivor 4 (all): rtl/lane/psr_lane_config.sv:68: '!pending' stuck at 1, in the logic of u_lane0.u_config.accept
           note: control: set aside by rule, without proof, and redrawn: 94, 98. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): rtl/lane/psr_lane.sv:279: u_lane0.u_config.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lane0.entry_live

psr_lane::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        13 of 13 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 123 s

Mutants caught: top 29 of 30 drawn over all modules (96.7%) and 19 of 20 in
control logic (95.0%); lane 30 of 30 and 20 of 20. The two survivors at the
top are the ones that ``runs/rtl_freeze.rst`` answers with proofs
(``tests/one_command.sby``, ``tests/entry_live.sby``); no new survivor. Of the
six mutants drawn in ``psr_translate``, mutant 101 (``'pending && !granted'``
inverted in the logic of ``wait_count``) is caught by ``test=busy``.

``tests/entry_live.sby`` on the changed RTL and register list
(``sby -f --sequential -j 2``, own prefix)::

   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Layout and sign-off
-------------------

The change is in the top's RTL alone, and the lane's synthesis inputs are
``rtl/common`` and ``rtl/lane``, so the lane's stages are not redone by it.
This machine's ``build/`` started empty, so both levels were built from the
committed files: the lane through its views (``make psr_lane-views
NUM_CORES=8``, 14:31 to 15:32), then ``make signoff NUM_CORES=8
SIGNOFF_OPTIONS=--record``, which found the lane built. These are working
builds, not a release run from an empty build with one command.

The lane, at commit 65057db: detailed route 38 min 47 s at 8 threads, 4 h 42
min CPU (the ORFS log's ``Elapsed time`` line; the landing checks ran beside
the lane's earlier stages). The lane's sign-off figures: 22,091 placed cells, cell area
3,664.6 um², setup +44.0 ps at SS, hold +32.4 / +22.9 / +8.3 ps at SS / TT /
FF, power 78.78 mW, 240,590 um of signal wire, IR drop 0.23%; hold, setup
after its ECO round and power are those of release 1.2's rebuilt lane
(``runs/psr_lane_12.rst``).

First pass, commit 65057db
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO round now runs twice (the second on the first one's routed
result, commit 65057db). The first round found 53 endpoints below its
margin, the second 1::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL psr_top_revb (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
           fail eco_added_moved_pct: 2.3686 (at most 2)

Flat timing passed in both revisions: at SS insertion 545.8 ps and skew
84.2 ps, at FF worst hold +6.45 ps. ``scripts/check_eco_limits.tcl`` failed
revision B the same way::

   FAIL changes: 207 added + 17 moved = 224 of 9465 instances (2.37%, at most 2%, 189); 0 removed, 57 resized in place or moved

Revision B's round added 159 buffers on the moved result paths, as in
release 1.1, and 48 hold buffers, all on lane lookup pins
(``u_lane1/lookup_hash[15]`` the worst, -1.48 ps against the repair's 28 ps
lane-pin uncertainty and 3 ps margin). The lane's revision A and B fast views
are equal but for their names, and revision B's constraints keep the lookup
ports' ``-min 0``. The difference is the reference register of the lookup
budgets, ``at_mean_arrival core_clk``: revision A's rounds read the SDC that
the flow wrote at its start, whose reference is
``u_cfg_stage2.west_done_data[23]``, while revision B's round, like sign-off,
reads the constraints again on the routed database, where another register
lies nearest the mean. ``scripts/probes/hold_margin_count.tcl`` on revision
A's final database with ``constraints/psr_top.func.sdc`` read again counts the
same endpoints at FF (below 0, 1, 2 and 3 ps: 2, 9, 33 and 48, all on lane
pins), so revision A's rounds had left them below their margin unseen. Since
commit 4a18bd6 the top's revision A rounds read ``constraints/psr_top.func.sdc``
on the routed database too (``ECO_SDC``).

Second pass, commit 4a18bd6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8 SIGNOFF_OPTIONS=--record`` again, from 17:52,
which redid the top's ECO rounds and everything after them. The top's first
round, reading ``constraints/psr_top.func.sdc`` on the routed database, found
100 endpoints below its margin (worst -8.24 ps against the 28 ps lane-pin
uncertainty and 3 ps margin, ``u_lane2/lookup_label[10]``) and ended at
+3.02 ps; the second found 1 and inserted nothing. Both ended at hold +33.0
ps at SS and +6.7 ps at FF (the top's own uncertainty), setup +157.6 ps.
Revision B's first round then inserted 1 hold buffer, beside the 159 of the
moved result paths, and its second none::

   SIGNOFF PASS psr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS psr_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks of both revisions passed::

   pass changes: 160 added + 17 moved = 177 of 9512 instances (1.86%, at most 2%, 190); 0 removed, 57 resized in place or moved
   pass changes: 0 added + 0 moved = 0 of 22103 instances (0.00%, at most 2%, 442); 0 removed, 0 resized in place or moved
   pass insertion func SS: 545.8 ps at most, over 18910 core_clk flops (17548 in the lanes), limit 595
   pass skew func SS: 84.2 ps, limit 100
   pass hold func FF: worst slack 6.45 ps
   pass VDD: lane 0.235% + top 1.4% = 1.64% (at most 3%)
   pass VSS: lane 0.187% + top 1.44% = 1.63% (at most 3%)
   pass resolver SLVT: 16.4% of cells (at most 32%)
   SCAN SHIFT PASS: 19 of 19 chains shift 2257 bits through, at a 10.0 ns period

FLAT TIMING, VT SHARE, IR SUM, FLOORPLAN and SCAN SHIFT passed in both
revisions, ECO LIMITS at both levels of revision B, and FOUR-STATE and the
three proofs once. Flat setup at SS: +72.18 ps
in revision A, +52.36 ps in revision B; flat hold at FF +6.45 ps in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Placed cells, lane / top / resolver
     - 22,091 / 9,504 / 97,868
     - 22,091 / 9,664 / 98,028
   * - Top setup at SS, hold at SS / TT / FF
     - +157.6 ps; +32.3 / +16.2 / +6.7 ps
     - +45.1 ps; +32.3 / +15.8 / +6.7 ps
   * - Top power at the workload, with four lanes
     - 336.70 mW
     - 336.89 mW
   * - Top hold buffers (``scripts/probes/hold_targets.tcl``)
     - 855, 89 of them on scan inputs alone
     - –

The command ended with exit status 0 after 1 h 51 min 33 s of wall time
(``/usr/bin/time``)::

   make signoff: lane sign-off 0, top build 0 and 0, top sign-off 0 and 0, checks 0 and 0 (0 is a pass)

The runs rewrote ``runs/signoff.csv`` (``--record``).
