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
