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
