RTL freeze
==========

The RTL is frozen at commit 585bf65, the last commit that changed ``rtl/``.
The function sign-off of both levels ran on that RTL, started from the
checkout at commit 9359310 (the commits that landed while it ran changed only
own-check scripts), one thread each::

   signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants -j 1 --out build/freeze/psr_top.function
   signoff run signoff/psr_lane.toml --only lock,design,bench,coverage,mutants -j 1 --out build/freeze/psr_lane.function

Its own lines for the top::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        14 of 14 items passed, 406 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 1754 s
   figures: bench_resolutions_per_cycle=4 bench_workload_from_ns=10385 bench_workload_to_ns=14156

and for the lane::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        13 of 13 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 754 s

.. list-table::
   :header-rows: 1

   * - Figure
     - psr_top
     - psr_lane
   * - Lines covered
     - 100%
     - 100%
   * - Branches covered
     - 99.4%
     - 98.3%
   * - Mutants caught
     - 96.7%
     - 100%
   * - Control mutants caught
     - 95.0%
     - 100%

Coverage runs in CI through ``make ci-function``. The two mutants that
survive at the top stand in the README's open list. From here on, an RTL
change needs a reason from a report, a review or a failing test, given in its
commit and in a record here.

Top mutants that survive
------------------------

Two mutants survive the top's function sign-off, both in ``u_lane0``. No
input that the interface specification allows at the top's ports tells
either of them apart from the design, so no bench case was added. Instead
each has a proof below, the first with a formal check. The function sign-off
was run again on the RTL, bench and configuration of this record's commit,
with two threads and its own output folder::

   signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants -j 2 --out <folder>

Its lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        14 of 14 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 1042 s
           note: survivor 4 (all): rtl/lane/psr_lane_config.sv:68: '!pending' stuck at 1, in the logic of u_lane0.u_config.accept
           note: survivor 96 (control): rtl/lane/psr_lane.sv:279: u_lane0.u_config.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lane0.entry_live

.. list-table::
   :header-rows: 1

   * - Figure (psr_top)
     - At freeze
     - This run
   * - Lines covered
     - 100%
     - 100%
   * - Branches covered
     - 99.4%
     - 99.4%
   * - Mutants caught
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Control mutants caught
     - 95.0% (19 of 20)
     - 95.0% (19 of 20)
   * - Survivors
     - 4 and 96
     - 4 and 96

Mutant 4: the agent takes a command while it holds one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its ``!pending`` term, ``accept`` in ``psr_lane_config`` is
``cfg_req_valid && !access_done``. The mutant therefore differs from the
design only in a cycle in which ``cfg_req_valid`` and ``pending`` are both
high, and that cycle never comes. Lane k's ``cfg_req_valid`` is ``lane_valid``
of its broadcast stage, the engine's ``command_valid`` passed east through one
register for each stage up to stage k and gated by the command's lane. The
engine raises ``command_valid`` only while ``outstanding`` is low, sets
``outstanding`` with it and clears it on ``reply_done``. Stage 0 sends that
done only when every stage to the east has sent its own, and for a command to
lane k, stage k's own part is the lane's ``cfg_rsp_done`` (or ``local_seen``,
which holds it). The lane raises ``cfg_rsp_done`` in the cycle after
``finish_now`` or ``access_done``, when ``pending`` is already low, so the
next command reaches lane k at least 2k+3 cycles after ``pending`` fell. The
engine's ``outstanding``, the stages and the lanes are all reset by
``core_logic_reset_n``, so no reset leaves a lane pending while the engine is
free.

``tests/one_command.sby`` proves this for each lane. It binds the assertion
``!(cfg_req_valid && pending)`` into every ``psr_lane_config``
(``tests/cases/one_command_check.sv``), checked from the first edge that
finds the lane in reset, and keeps one lane's assertion in each task. The
lookups' bank demand, the FIFOs' core side, the stop, the core resets and
every done but the lane's own are cut points, so the proof covers all their
behaviors::

   sby -f -j 2 --prefix <folder>/one_command tests/one_command.sby

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - lane0
     - abc pdr
     - PASS
     - 32 s
   * - lane1
     - abc pdr
     - PASS
     - 33 s
   * - lane2
     - abc pdr
     - PASS
     - 35 s
   * - lane3
     - abc pdr
     - PASS
     - 64 s

The first version of the proof left the lookups' bank numbers connected,
which kept the range tables in its cone, and the lane 3 task was still open
after 13 minutes. We stopped it and freed ``index_sum`` and ``slot_number``
as well.

The proof was seen to fail. ``tests/one_command_fault.sh`` lets the engine
send the words of a write without waiting for their done, in a copy of the
RTL, and the lane 0 task then fails::

   summary:   failed assertion psr_top.\u_lane0.u_config.u_one_command.one_command at one_command_check.sv:21.7-21.57 step 5
   DONE (FAIL, rc=2)

A further trial, not kept as a test, also freed lane 0's own done and failed
at step 11, which shows that the cut points do reach the stage's logic.

Mutant 96: ``entry_live`` without its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads ``entry_live`` from ``index_live`` in every cycle, reset or
not. It differs from the design only at the first edge of a lane reset,
where ``entry_live`` takes ``index_live`` instead of 0. At the second edge
``index_live`` is already 0 in both, so from then on ``entry_live`` agrees.
The one cycle in between reaches three places, and none of them reaches a
port:

- The status counters (``corrected_event`` and ``uncorrectable_event``).
  ``counter_update`` includes ``!reset_n`` and the reset branch wins, so the
  second reset edge clears them in both.
- ``decoded_live``, which the second reset edge clears.
- Bits 1 to 3 of ``decoded_flags``, which have no reset. They travel down
  ``slot_flags``, ``read_flags`` and ``member_flags`` beside
  ``decoded_valid``, ``slot_valid``, ``read_valid`` and ``member_valid``,
  which are 0 for that slot because the reset cleared it. ``psr_translate`` masks ``member_needs_table``
  with ``member_valid``, so the neighbor table's arbitration is unchanged,
  and it clears every result output when ``lookup_valid`` is low.

This needs a lane reset of at least two cycles. ``core_logic_reset_n`` is
``logic_delay[7]``, low for as many cycles as the synchronizer of
``core_rst_n`` is, and the interface specification requires ``core_rst_n``
low for at least 34 ``core_clk`` cycles, which gives at least 33. A pulse on
``core_rst_n`` that spans exactly one ``core_clk`` edge would give a
one-cycle lane reset, and by our reading of the RTL the mutant could then
count a lookup that the reset dropped in the corrected or uncorrectable
counter of the status word. This was not simulated. The
specification does not support such a pulse, and the bench applies only
supported resets, so it has no case for it. In the sign-off run the mutant
passed all ten runs, the three reset runs among them, with resets at the
minimum length in mid-traffic.

Release 1.0 made no formal check for this mutant. Release 1.1 adds one,
below.

Release 1.1
-----------

Release 1.1 changed the RTL in two places, each with its reason in a run
record, while the bench of release 1.0 stayed locked:

- ``psr_range_table``: the range read-back's entry select is a one-hot AND-OR
  instead of a chain of ``if`` statements, and the one-hot select is
  registered in the first cycle of a range read
  (``runs/psr_lane_readback.rst``).
- ``psr_reset_control`` and ``psr_top``: a copy of the core logic reset
  register for each lane and each translate stage
  (``runs/psr_top_reset_copies.rst``).

The function sign-off with mutants ran on each change before any rebuild
started from it::

   signoff run signoff/psr_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out <folder>
   signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out <folder>

.. list-table::
   :header-rows: 1

   * - RTL
     - Level
     - Result
     - New survivors
   * - One-hot AND-OR
     - lane
     - PASS, mutants 217 s
     - none
   * - One-hot AND-OR and reset copies
     - top
     - PASS, mutants 937 s
     - none (survivors 4 and 96 as before)
   * - Registered select (final)
     - lane
     - PASS, mutants 208 s
     - 28
   * - Registered select and reset copies (final)
     - top
     - PASS, mutants 741 s
     - 25 and 28 (besides 4 and 96)

The survivors on the final RTL are all in the new AND-OR of the read-back::

   lane 28: rtl/lane/psr_range_table.sv:194: bit 18 of '{20{read_select[i]}} & entry_base[i]' stuck at 0 in 'read_base | ({20{read_select[i]}} & entry_base[i])', in the logic of u_config.range_read_data (Yosys's $or, pin B, bit 18 of 20)
   top 25: rtl/lane/psr_range_table.sv:193: 'read_select[i] & entry_valid[i]' stuck at 0 in 'read_valid | (read_select[i] & entry_valid[i])', in the logic of u_lane0.u_config.range_read_data
   top 28: rtl/lane/psr_range_table.sv:197: u_lane3.u_range_table.read_select[17] inverted in '{10{read_select[i]}} & entry_offset[i]', in the logic of u_lane3.u_config.range_read_data (Yosys's $and, pin A, bit 6 of 10)

Each of them changes a value that the host can read back, so no proof can
make it unreachable. They survive because the bench's range words leave
those bits at one value whenever they are read. Bit 18 of a base is set only
in entry 8 (base ``0xFFFF0``), and entry 17's offset has bit 6 clear (424).
By our reading the same gaps stood behind the priority chain of release 1.0,
where the sampler drew its mutation sites elsewhere. The bench is locked for
this release, so they stand as open items in ``tb/pending`` and the README,
for the next bench release, and the design was not changed for them.

Mutant 96 proved
~~~~~~~~~~~~~~~~

``tests/entry_live.sby`` proves that mutant 96 cannot be told apart from the
design. Two copies of a lane with its translate stage start from one common
state, any state, and get the same free inputs. The second copy has
``entry_live``'s reset mux tied off, made on the netlist by the script, so
the RTL is not touched. In the top a lane's member ports feed only its
translate stage, so the check compares the translate stage's outputs, the
lane's configuration and scan outputs, and the member ports while
``member_valid`` is high. The range table and the SRAMs are cut points that
both copies share, which holds while both drive the same pins, and that is
asserted as well. The clock gates become clock enables, so the model has one
clock. Every lane reset is assumed low for at least two clock edges, which
the specified reset length gives.

``abc pdr`` did not close it in 15 to 20 minutes. k-induction with
``smtbmc yices`` and helper assertions that tie the two copies' registers
together closes at depth 1::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

``tests/entry_live_fault.sh`` lets the reset last one edge, and the proof
fails at step 2, with the mutant's corrected count stepping where the
design's does not::

   summary:   failed assertion entry_live_check.registers_agree at entry_live_check.sv:300.5-300.43 step 2
   DONE (FAIL, rc=2)
   caught: the copies part after a lane reset of one edge

``make check-proofs`` runs this proof and ``tests/one_command.sby`` and is
part of the own checks of ``make signoff``; both passed in 2 min 54 s. The
one-command proof now ties the lanes' and translate stages' reset copies to
the cut core logic reset, since they equal it from the first clock edge on.

Not covered: the reset delay line has no reset of its own, so right after
power-up it can give the lanes short resets before the one from
``core_rst_n`` arrives, and the two copies may enter that first full reset in
different states. The step from the translate stage's ports to the top's is
argued from the top's wiring, not proved.

Read-back proved
~~~~~~~~~~~~~~~~

The three survivors of the read-back's AND-OR stay alive against the locked
bench, so ``tests/range_readback.sby`` checks the read-back on its own. A
checker drives the range table (48 entries, ``scan_en`` low) with free
writes, addresses, resets and lookup labels, keeps its own copy of each
entry's word as last written, and asserts that a read returns it with bits
62:52 at 0, with the valid bit cleared by each reset since, and that a read
above the table returns 0. A field is checked once its entry has been
written after power-up, since the fields keep their contents through a
reset. The table's entry registers and its registered select are asserted
against the copy as well, which makes the assertion inductive::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

It took 85 s. ``tests/range_readback_fault.sh`` plants each of the three
survivors in a copy of ``psr_range_table.sv`` (bit 18 of the base term stuck
at 0, the valid term stuck at 0, and entry 17's select inverted in bit 6 of
the offset term), and the proof fails on each::

   failed assertion range_readback_check.read_back at range_readback_check.sv:107.7-107.85 step 1
   caught: base_bit18
   failed assertion range_readback_check.read_back at range_readback_check.sv:107.7-107.85 step 2
   caught: valid_term
   failed assertion range_readback_check.read_back at range_readback_check.sv:107.7-107.85 step 1
   caught: offset_select17

``make check-proofs`` runs it beside the other two proofs, and all three
passed there in 5 min 34 s at commit 369ec60; ``make check-faults`` plants
the survivors. The function sign-off still counts the
three as survivors, because it judges mutants by the bench alone, so they
stay listed in ``tb/pending`` for the next bench release. The proof covers
the read-back only, not the lookup side of the table, and not shift mode.
