Core logic reset copies
=======================

The core logic reset left one register, ``u_reset_control.logic_delay[7]``,
the last stage of the eight-stage delay line after the ``core_rst_n``
synchronizer. It drove the four lanes, the four translate stages, the four
broadcast stages and the engine, and the placer put it at the west end of
the band, so the net ran about 700 um to ``u_lane3``. Its slack moved by
120 ps between placements (``runs/psr_top_place.rst``).

Each lane and each translate stage now has its own copy of that register,
``u_reset_control.lane_reset_n[k]`` and ``translate_reset_n[k]``, loaded from
``logic_delay[6]`` like ``logic_delay[7]``, so every copy leaves reset in the
same cycle as before. The copies are taken from the delay line, whose input
is already synchronous, never from the synchronizer's two flops. The engine
and the broadcast stages stay on ``logic_delay[7]``.

Synthesis
---------

Yosys merges registers with equal inputs. A ``(* keep *)`` on the signal
declarations keeps the wires but not the registers: a trial synthesis kept
two flops for ``logic_delay[7]`` and the eight copies together, one for each
vector. The attribute has to sit on
the register's process, one process for each copy, and on the delay line's
own process, or ``logic_delay[7]`` is merged into a copy. Synthesized that
way, the netlist holds the delay line and the eight copies as nine flops::

   DFFHQNx1_ASAP7_75t_L \u_reset_control.lane_reset_n[0]$_DFF_P_
   ...
   DFFHQNx1_ASAP7_75t_L \u_reset_control.translate_reset_n[3]$_DFF_P_

Placement
---------

After global placement, ``flow/psr_top/place_global.tcl`` moves each copy,
with the inverter or buffer behind it, to the middle of its loads: the
lane's ``core_rst_n`` pin, or the translate stage's gates that take the
reset. Legalization then finds a site beside that point. The long wire is
now on the copy's input from ``logic_delay[6]``, a path from flop to flop
without logic.

The copies' places in the working build of release 1.1, from the hook's own
lines::

   reset copy u_reset_control.lane_reset_n\[0\]$_DFF_P_: 1 loads, placed at (118.6, 48.4) um with 1 buffers
   reset copy u_reset_control.lane_reset_n\[1\]$_DFF_P_: 1 loads, placed at (354.1, 48.4) um with 1 buffers
   reset copy u_reset_control.lane_reset_n\[2\]$_DFF_P_: 1 loads, placed at (589.5, 48.4) um with 1 buffers
   reset copy u_reset_control.lane_reset_n\[3\]$_DFF_P_: 1 loads, placed at (824.9, 48.4) um with 1 buffers
   reset copy u_reset_control.translate_reset_n\[0\]$_DFF_P_: 4 loads, placed at (138.4, 44.1) um with 0 buffers
   reset copy u_reset_control.translate_reset_n\[1\]$_DFF_P_: 4 loads, placed at (371.4, 43.8) um with 0 buffers
   reset copy u_reset_control.translate_reset_n\[2\]$_DFF_P_: 4 loads, placed at (603.7, 43.5) um with 0 buffers
   reset copy u_reset_control.translate_reset_n\[3\]$_DFF_P_: 4 loads, placed at (838.5, 44.4) um with 1 buffers

Slack
-----

Both placed tops were read at SS in one way: the functional SDC with ideal
clocks, placement parasitics, and the same lane views, those of the rebuilt
lane before its ECO round. For each reset register the table gives the worst
path that it starts, and for release 1.1 also the worst path into it.

.. list-table:: Core logic reset at placement, SS (ps)
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``logic_delay[7]``, out
     - +109.8 (``u_translate3.result_label[2]``)
     - +342.8 (``u_cfg_stage0.local_seen``)
   * - Lane copies, out
     - 
     - +507.3 to +584.3 (``u_laneK/core_rst_n``)
   * - Translate copies, out
     - 
     - +497.9 to +570.3
   * - Copies, in (from ``logic_delay[6]``)
     - 
     - +182.2 (``translate_reset_n[3]``) to +751.2

The worst reset path went from +109.8 to +182.2 ps, and it is now a path
from flop to flop along the band with no logic in it, where the release 1.0
path ran from the band's west end into the result logic of translate stage
3. The bench's reset runs passed unchanged on the new RTL in the top's
function sign-off (``runs/rtl_freeze.rst``, *Release 1.1*).

Not run
-------

The routed top with the copies was not yet read for this path, and the
sign-off of the release 1.1 top has not run.
