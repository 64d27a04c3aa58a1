.. ===========================================================================
.. placement_first.rst  first floorplan and placement of spr
.. ===========================================================================

================================
First floorplan and placement
================================

1 Floorplan
===========

The floorplan script sized the core from the synthesized netlist: 22,907
um2 of cells, 2,657 um2 more for 36,455 flops swapped to ``SDFHx1``,
9,129 um2 of macros and 331 um2 of taps over 53% give a core of 326.2 x
203.9 um at 1.6:1 (755 rows of 6,041 sites). The plan's 229 x 143 um
assumed 50,000 cells.

The engine columns were sized from the engines' own cell area at 50% and
came out at 54.5 um each, which leaves strips of 49.4 um on the west and
east edges. The bank row stands 11.9 um above the south core edge, and the
above-line macro stands against the north edge over the crossbar channel.

2 Placement
===========

The placed design holds 168,062 cells. The figures at the slow corner, on
placement parasitics, are given below.

============================== ================ =====================
Figure                         Result           Target
============================== ================ =====================
WNS on ``clk``, ``func``       -124.2 ps        -45 ps or better
TNS on ``clk``, ``func``       -33,374 ps
WNS on ``axi_clk``             +358.2 ps        0 or better
SLVT cells                     9.8%             35% at most
LVT / RVT cells                19.0% / 71.2%
Utilization after placement    54.9%
West / east engine column      59.8% / 59.3%    60% or less
North band / channel           60.0% / 60.5%
Global route                   no overflow      no overflow
M6 across the bank row         40.0% worst      60% or less
Scan chains                    16 of 2,278 to   within 5%
                               2,279 flops
============================== ================ =====================

The global route estimate left 96 gcell edges over their adjusted
capacity by 104 tracks in all, each with free tracks, so no edge is over
its real capacity.

3 Failing paths
===============

Repair brought WNS from -162 ps to -133 ps and left 719 failing endpoints.
The worst ends are the rate term of every engine's decision unit and the
second vertical filter stage::

  g_engine[3].u_engine.u_decision.term_q[20]/D     -133 ps
  g_engine[3].u_engine.u_vfilter.second_q[0][22]/D  (first in the table)

Both need one more register stage in the RTL. The miss is kept in the
table of runs until then.
