Lane configuration read-back at its cause
=========================================

The path from ``u_config.address`` through the range table's read select
into ``u_config.cfg_rsp_data`` was the lane's worst at every stage of
release 1.0: +5.6 ps at global route and +11.0 ps routed. On the restitched
trial (``runs/psr_lane_restitch.rst``) it lost 35 ps from global route to
extraction and missed by 24.5 ps, because two address decode nets of 34 and
55 loads were routed with branches of 2.8 kohm.

Cause
-----

The path on the signed-off base, routed and extracted::

   67.6  318.2 v u_config.address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   33.0  351.2 v place4375/Y (BUFx6f_ASAP7_75t_L)          8 loads
   54.7  405.9 v place4364/Y (BUFx4f_ASAP7_75t_SL)        16 loads
   46.2  452.1 ^ _33753_/Y (NOR3x1_ASAP7_75t_SL)
   35.2  487.3 ^ place3828/Y (BUFx6f_ASAP7_75t_SL)        26 loads
   ...   eleven gates of OA211, OA21, OR3, AND4 and OR4 in a chain
   51.8  930.8 v _21212_/Y (OA211x2_ASAP7_75t_SL)
   ...   the start add (four MAJx2 and an XNOR2)
   37.0 1101.7 ^ _22010_/Y (AO221x1_ASAP7_75t_SL)
         11.0   slack (MET)

The RTL read the entries with a ``for`` loop of ``if (address == i)``
statements, which Yosys builds as a priority chain, so the decoded select
of each entry passed a dozen gates before the 10-bit start add and the
response select. The whole decode, with its high-fanout nets, and the whole
chain sat in one cycle with about 10 ps to spare, so any detour of a decode
net failed it.

A range read finishes in the second cycle after the command register loads
the address, and the address holds until then (``finish_now`` waits for
``wait_count`` to leave 0, and ``accept`` takes no command while one is
pending). The fix is therefore in the RTL. The entries' selects are
one-hot, so the read is an AND-OR over the entries, and the one-hot select
is decoded and registered in the first cycle. The AND-OR, the start add and
the response select take the second. Nothing changes at the lane's ports,
cycle for cycle, and the locked bench passed on the new RTL with mutants
(``runs/rtl_freeze.rst``, *Release 1.1*). The 48 select flops join the
chains.

The constraints could have given the path two cycles instead, with a proof
of the address's hold. We did not take that, because the flat timing at the
top reads the lane's paths without the lane's exceptions, and the
integration would carry an exception that the RTL does not need. The flow
could not make the router's choice safe.

A first rebuild with the AND-OR alone, unregistered, was stopped at global
route. The path was +17.9 ps there, still second in the lane, with the
address register's output at 176 ps of slew behind a BUFx2::

   137.8  397.3 ^ u_config.address[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    82.7  486.1 ^ place3869/Y (BUFx2_ASAP7_75t_L)
    70.6  561.7 v _21916_/Y (NAND3x1_ASAP7_75t_L)
   ...   seven gates of the OR tree, the start add and the response select
          17.85   slack (MET)

Result
------

The rebuilt lane with the registered select, read at SS. The global route
figures come from a session that loaded the stage's database after its
repair and routed it globally again with the stage's layer settings, since
the stage's own report gives only the worst path. The routed figures come
from the final database and its SPEF::

   global route   u_range_table.read_select[46] -> u_config.cfg_rsp_data[49]    45.93 (MET)
   routed         u_range_table.read_select     -> u_config.cfg_rsp_data[49]    43.38 (MET)
   routed         u_config.address              -> u_range_table.read_select[40]  406.72 (MET)

.. list-table:: Read-back at SS (ps)
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Restitched trial
     - Release 1.1
   * - Global route
     - +5.6
     - +10.4
     - +45.9 (select to response), +388.7 (address to select)
   * - Routed and extracted
     - +11.0
     - -24.5
     - +43.4 (select to response), +406.7 (address to select)

The second half, from the select register through the AND-OR and the
10-bit start add, now carries the margin. Its first gate sees the select
flop's output at 151 ps with a load of 9 gates, and the start add is a
ripple of eight MAJx2 cells, so a later fix could start there. The address
decode, with the nets that the trial's router detoured, has over 380 ps in
hand at every stage.

The read-back is no longer the lane's worst path. The range compare into
``u_range_table.hit[45]`` is, and it lost 32 ps from global route (+24.1 ps)
to extraction (-8.2 ps). That miss is closed by the lane's ECO round on the
routed database (``flow/psr_lane/eco_setup.tcl``), which resizes four cells.

Not run
-------

The global route figure is not the stage's own report but a second global
route of the stage's result, so it can differ from the stage by the route
of a net or two. No second detailed route was tried, so how often a route
loses 30 ps on a path like the compare is not known.
