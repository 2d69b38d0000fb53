Top power grid against a drop estimate
======================================

The top's first grid had M5 and M6 straps 5.4 um apart in the band and the
strip, M7 straps 0.544 um wide every 10.8 um over everything, and M8 and M9
straps 1.6 um wide. Before committing it we estimated its static drop with
OpenROAD's own analysis on the placed top, and the estimate put the lanes
over the top's share of the drop (2.2% of 0.70 V, or 15.4 mV). We changed the
straps and kept the bumps. This is not the sign-off ir check, which has not
run on the top yet, and every figure below is an estimate.

How the estimate was made
-------------------------

The estimate ran on ``3_place.odb`` of the top's placement at commit 8ce09d9,
with the lane views written from the lane's placed database. A scratch
script in the build folder loaded the typical libraries, read the functional
SDC and called ``analyze_power_grid -net VDD -source_type FULL``, so the
grid was fed at its bump pins on M9. For each variant it removed the grid
with ``pdngen -ripup``, built it again from a copy of our grid script with
the change, and placed the bump pins again with our own script.

* Supply 0.70 V, the typical corner that sign-off uses for drop.
* M8 and M9 at 0.01 kohm/um for a minimum-width wire, as sign-off reads
  them. The platform gives them no resistance.
* Each lane as a current sink of 68.75 mW on its M6 pins, a quarter of the
  plan's 275 mW for the lane row, and each neighbor SRAM at the
  specification's 1.5 mW.
* The top's own cells at an activity of 0.2 on every net, since the
  workload has not been run on a netlist yet. That gave 160 mW for 7,800
  cells, about eight times the plan's 21 mW for the band, so the figures for
  the band's cells are high.

Results
-------

Worst drop on VDD, in mV. The lane figure is the worst of the four lanes'
supply nodes, and the cell figure is the worst standard cell of the top.

.. list-table::
   :header-rows: 1

   * - Grid
     - Lanes
     - Top cells
     - Mean over all nodes
   * - First grid
     - 23.9
     - 61.7
     - 10.4
   * - M7 every 5.4 um
     - 14.4
     - 52.8
     - 8.3
   * - M8 and M9 2.0 um wide
     - 23.2
     - 59.4
     - 9.9
   * - Both of the above
     - 13.7
     - 51.3
     - 8.0
   * - Both, and M5 every 2.7 um
     - 13.7
     - 26.6
     - 4.2
   * - Both, and M5 and M6 every 2.7 um (committed)
     - 13.7
     - 22.0
     - 3.4

The tool's own lines for the first grid and for the committed one::

   Worstcase IR drop: 6.17e-02 V
   Average IR drop  : 1.85e-03 V

   Worstcase IR drop: 2.20e-02 V
   Average IR drop  : 5.16e-04 V

The lanes' drop is set by the M7 straps, which carry each lane's current
sideways to the mesh. At 0.544 um, the widest M7 wire in the technology,
only a closer pitch helps, and 5.4 um matches the lanes' own M6 pitch. The
wider M8 and M9 straps gain less than 1 mV, and we kept them at 2.0 um, the
widest wire that M8 allows. The worst cells are FIFO words of ``u_in_fifo``
at the west end of the band (x 48.8 um, y 34.3 um), where the M1 and M2
rails are the limit. Twice as many M5 and M6 straps cut that drop by more
than half.

What is not settled
-------------------

With the committed grid the lanes come to 13.7 mV, under 15.4 mV, and the
top's cells to 22.0 mV, over it. We expect the cells to fall well below
15.4 mV once the workload's activity replaces the flat 0.2, since their
current here is eight times the plan's, but that is not shown yet. The lanes'
figure rests on the plan's power for them, spread over their pins by the
tool, and not on the lane's own run. The sign-off ir check, with the bump
feed points of ``flow/psr_top/power_sources.toml``, decides both.
