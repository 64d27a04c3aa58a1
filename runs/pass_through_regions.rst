.. ===========================================================================
.. pass_through_regions.rst  pass-through regions and hold margin
.. ===========================================================================

===========================================
Pass-through regions and hold margin of spr
===========================================

1 Cause
=======

The flow of run 13 put the 264 registers of each pass-through stage into
a placement region that spanned the north half of its strip, 45.8 x 103.7
um on each side. Both regions were of the inclusive type, but the placer
keeps every cell that is not a member out of a region, so they acted as
fences. Read from the placed database of run 13, the boxes held the
following cells.

================================ ============== ==============
Figure                           West region    East region
================================ ============== ==============
Cells inside                     502            268
Cell area inside                 107.0 um2      96.4 um2
Density of the box               2.3%           2.0%
South half of the strip          55.0%          54.9%
================================ ============== ==============

The other 142,000 cells were therefore packed into the core less about
9,500 um2, and repair buffers on the 264 crossing nets joined the region
of the cell that they drive. In the routed database the west region held
1,165 cells, among them 663 hold and 238 repair buffers of the crossing.

2 Fix
=====

Each stage is now held, during global placement only, in a region beside
the pin group of its edge (``flow/place.tcl``). The region is as tall as
the pin group and as wide as its registers need at 40% of the rows, which
gives 3.40 x 71.8 um on each side. Both regions are removed before repair,
so that repair buffers go where the crossing wires run and the rest of
each strip is open to other logic. The crossing nets keep their M4 to M6
routing layers.

In the same round the flow's hold margin was raised from 10 to 18 ps
(``doc/floorplan.rst``, section 6.1). Run 14a is the new placement routed
with the old margin of 10 ps, made only to separate the two changes; run
14 is the committed flow.

3 Results
=========

The figures of the three layouts at global routing and after routing are
listed below. Setup and hold are in ps, at SS and FF. "Flow" figures are
the flow's own reports, "sign-off" ones are the sign-off command's timing
(``--only slack,electrical,clocks`` on run 14, the whole run 13). The
window figures come from ``make layout-figures``: the densest 10 um window
of cell area over row area, and the mean of the ten densest. Overflow
counts the gcell edges over the router's adjusted capacity; each of them
still had free tracks. M6 use is that of the worst cut across the bank
row, from the route guides.

=================================== ============ ============ ============
Figure                              Run 13       Run 14a      Run 14
=================================== ============ ============ ============
Regions                             Strip halves Pin groups   Pin groups
Hold margin of the flow             10 ps        10 ps        18 ps
**Placement, with global route**
Cells                               143,055      143,687      143,687
Setup WNS / TNS, flow               -37.0 / -267 +10.5 / 0    +10.5 / 0
Overflow, edges                     14           29           29
Wire length (um)                    1,128,982    1,146,378    1,146,378
Densest window / ten densest        64.4 / 63.1% 68.4 / 62.8% 68.4 / 62.8%
M6 across the bank row              38.3%        36.5%        36.5%
Crossing guides in the north band   98.9%        100.0%       100.0%
**Routed**
Cells                               153,186      152,437      158,530
Hold buffers added                  8,309        7,876        13,958
Overflow at global route, edges     18           34           22
Wire length (um)                    1,183,902    1,197,207    1,200,056
Densest window / ten densest        80.7 / 75.3% 78.7 / 70.4% 79.4 / 71.7%
M6 across the bank row              37.7%        37.3%        37.3%
Crossing guides on M4 / M6          43 / 43%     44 / 44%     43 / 44%
Setup WNS, flow / sign-off          +6.3 / +11.3 +4.8 / n.r.  +0.1 / +9.6
Hold WNS at FF, flow / sign-off     +3.8 / +5.2  +4.9 / n.r.  +11.3 / +6.2
Router DRC markers                  0            0            0
=================================== ============ ============ ============

The new placement meets setup at the end of the placement stage (+10.5
ps against -37.0 ps) and spreads the cells: the ten densest windows of
the routed layout fall from 75.3% to 70.4% at the same hold margin. Wire
length grows by 1.5% at placement and by 1.1% routed. The crossing stays
in the north band, on M4 and M6, and the bank row keeps about 63% of its
M6 tracks free.

After routing, the strips' north halves hold the reference windows of the
nearest engines, the SATD registers of engines 0 and 1, the AXI4-Lite
slave and the result registers, besides the stages
(``doc/floorplan.rst``, section 3).

The flow's setup slack at the end of routing is lower in run 14 (+0.1 ps)
than in run 13, and the sign-off timing of run 14 gives +9.6 ps at SS in
``func``, on ``g_engine[1].u_engine.u_hfilter.sum_q[4][6]``. In run 14 the
flow read the worst hold at FF as +11.3 ps where the sign-off timing reads
+6.2 ps, on the path from the chain 15 lockup latch to the first ``clk``
flop of that chain. The worst hold within ``clk`` is +14.6 ps, against
+8.6 ps in run 13.

4 Not run
=========

Run 14a was not judged by the sign-off command, and its timing figures
are the flow's alone. The sign-off figures of run 14 come from a partial
run on a layout that the flow of commit e8fd5b1 rebuilds exactly; the
whole run on the same layout is recorded in ``signoff.rst``.
