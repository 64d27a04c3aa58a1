.. ===========================================================================
.. power_grid.rst  second power grid and its static drop
.. ===========================================================================

==============================
Power grid of spr, second pass
==============================

1 Cause
=======

The whole sign-off run of run 9 failed static drop on both rails: VDD
10.9% (76.6 mV) and VSS 12.1% (84.6 mV) against 2%. The first grid joined
each rail to M9 by a single-cut stack under every M9 strap of its net,
with M9 straps of 1.6 um every 10.8 um for each net and M8 straps of
0.144 um only every 8.64 um. The feed points lay under a 50 um bump array
that began half a pitch inside the block, while the integration notes
assume 40 um. Only about one M9 strap in three lay under a bump, and the
others were fed sideways through the sparse M8 straps, which also stopped
at every macro.

The project's own estimate, ``flow/ir.tcl`` on the run 10 layout with the
same 50 um bumps, gave 10.4% and 12.6% at 137 mW, within half a point of
the sign-off command. The same estimate was then used to judge each grid
at the clock tree stage before routing.

2 Fix
=====

The grid was changed as follows (``flow/pdn.tcl``):

- M9 straps of 1.6 um every 5.4 um for each net, twice as dense.
- An M8 strap of 0.144 um above every rail, of the rail's own net, so that
  M8 covers about half the core and carries current sideways. Wider M8
  straps would cover rails of the other net, whose stacks cannot pass;
  a first try with 1.6 um M8 straps cut 30% of the rails off.
- M8 joined to M9 by a row of up to 14 cuts at every crossing. The
  single cut that pdngen puts on each rail stack is removed where such a
  row stands, because the two broke the V8 cut spacing at 73,526 places
  in the router's check.
- The M8 straps run on over the macros. Each macro's M4 supply pins join
  them by single-cut stacks where a pin lies under an M8 strap of its net,
  beneath an M9 strap of that net (about 90 stacks a net on each macro),
  drawn with the same patches as pdngen's rail stacks. With the macro grid
  of pdngen, the M8 straps stopped at every macro, and the channel between
  the bank pairs, fed only from the ends of its three M9 straps, dropped
  1.75%.
- The bump array is a 40 um square grid for each rail that runs on past
  the block's edges, with a VSS bump on the block's origin, as the
  integration notes now state. Pads over the edges feed the strip between
  the bank row and the south edge, which dropped most on VSS before.

3 Results
=========

The sign-off command's ``power`` and ``ir`` checks passed on the routed
layout of the new grid (run 12), with 0 router markers and the timing
below. The drop figures of each layout are given in the table.

============================== ============ ============ ===========
Layout and bumps               VDD          VSS          Power
============================== ============ ============ ===========
Run 9, 50 um, sign-off          10.9%        12.1%        139 mW
Run 10, 50 um, own estimate     10.4%        12.6%        137 mW
Run 12, 40 um, own estimate     1.59%        1.58%        137 mW
Run 12, 40 um, sign-off         1.52%        1.45%        142 mW
============================== ============ ============ ===========

The sign-off command's report of VDD::

  Total power      : 1.42e-01 W
  Worstcase IR drop: 1.06e-02 V
  Percentage drop  : 1.52 %

The worst points now lie at single clock buffers beside the east original
buffer macro and the above-line macro, not across a region. The average
drop is 1.3 mV on each rail.

The flow's own timing of run 12 at routing: setup +6.3 ps at the slow
corner, hold +3.8 ps at the fast corner, against +4.3 ps and +8.8 ps of
the sign-off command on run 10.

4 Not checked
=============

Current density is not judged, since the kit's LEF gives no limits. The
macros' power is Liberty's plus the full-access figures of the
requirements, and the activity comes from a run without cell delays, so
glitch power is left out; the drop is an estimate on both counts.
