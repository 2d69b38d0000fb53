Top sign-off after the ECO round
================================

The whole sign-off run of the top, revision A, on the database that the ECO
round of ``runs/psr_top_eco.rst`` wrote (flow of commit db1fa5b, the
lane's routed views as before), 6 threads, with ``--record``::

   make signoff-psr_top-verdict SIGNOFF_CORES=6 SIGNOFF_OPTIONS=--record

Its lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 439 s
   PASS  constrained  19 of 19 items passed, 442 s
   PASS  exceptions   3 of 3 items passed, 477 s
   PASS  sdc          21 of 21 items passed, 483 s
   PASS  crossings    7 of 7 items passed, 483 s
   PASS  grid         7 of 7 items passed, 490 s
   PASS  power        4 of 4 items passed, 553 s
   PASS  placement    4 of 4 items passed, 568 s
   PASS  bench        14 of 14 items passed, 613 s
   PASS  macros       11 of 11 items passed, 678 s
   PASS  routing      6 of 6 items passed, 691 s
   PASS  coverage     3 of 3 items passed, 717 s
   PASS  gatesim      20 of 20 items passed, 721 s
   PASS  rtl          6 of 6 items passed, 739 s
   PASS  lvs          7 of 7 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1227 s
   PASS  mutants      2 of 2 items passed, 2033 s
   PASS  drc          3 of 3 items passed, 5590 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS psr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck check took 93 minutes, against about 50 before, because the
revision B round and its trials ran on the same cores.

.. list-table:: Before and after the round
   :header-rows: 1

   * - Figure
     - ``runs/psr_top_signoff2.rst``
     - This run
   * - Setup, worst, SS
     - +38.9 ps
     - +38.9 ps
   * - Hold, worst, SS / TT / FF
     - +28.4 / +16.8 / +3.5 ps
     - +28.4 / +16.8 / +3.5 ps
   * - Clock pin slew, TT
     - 40.7 ps
     - 40.72 ps
   * - Port register skew, SS
     - 18.8 ps
     - 18.8 ps
   * - Drop, VSS at the bumps
     - 1.43%
     - 1.43%
   * - Power
     - 335.6 mW
     - 335.63 mW
   * - Cell area
     - 1,500.3 um2
     - 1,501.8 um2

The top alone reads the same slack as before, since the lanes' views hide
what the round repaired. The worst FF hold is still the estimate on a
neighbor SRAM's input. Flat timing across both levels, which sees it, went
from -0.03 to +3.29 ps of hold at FF (``runs/psr_checks3.rst``). With this
run's report, the IR sum passes at 1.60% on VDD and 1.62% on VSS
(``scripts/check_ir_sum.tcl``).
