.. ===========================================================================
.. routed_first.rst  first routed run at two corners with balanced trees
.. ===========================================================================

======================================
First routed run at two corners
======================================

1 Result
========

The flow ran from synthesis through routing, the GDS and the hand-off
views on the RTL as it stood, with the scan enable on the clock gates. The
layout holds 152,103 cells (fill, decap and taps aside) in 35,384 um2 with
the macros, at 55.6% utilization. Detailed routing ended with no DRC
marker, and global routing left 35 gcell edges over their adjusted
capacity by one track each, all with free tracks, so nothing
overflowed.

The earlier flow was run first on the same netlist and scan swap, and
the two routed layouts are compared below. Slack is on parasitics
extracted from the routed layout with the platform's rules, with setup at
the slow corner and hold at both.

============================== ================ ================
Figure                         Earlier flow     This run
============================== ================ ================
Setup WNS, ``clk``, SS         +15.3 ps         +5.7 ps
Setup TNS, ``clk``, SS         0                0
Setup WNS, ``axi_clk``, SS     +134.8 ps        +105.4 ps
Hold WNS, ``clk``, SS          +13.5 ps         +12.5 ps
Hold WNS, ``clk``, FF          -17.8 ps         +4.8 ps
Hold TNS, ``clk``, FF          -3,133 ps        0
Hold WNS, ``axi_clk``, FF      +2.7 ps          +12.6 ps
Hold buffers                   3,551            7,690
Cells                          149,926          152,103
Area with macros               35,307 um2       35,384 um2
SLVT / LVT / RVT cells         5.9 / 19.3 /     4.5 / 17.9 /
                               74.8%            77.5%
DRC markers                    0                0
============================== ================ ================

Every figure rests on the typical-only SRAM views and is an estimate.

2 Clock trees
=============

The tree builder balances each clock alone. In the earlier flow the
``axi_clk`` tree had 4 levels and reached its registers 265 ps before
``clk`` at the slow corner and 167 ps before it at the fast corner, so
the paths between the clocks saw a skew that changed by 100 ps over the
corners. The SRAMs sat on a branch of their own.

The clock stage now builds both trees from the same LVT buffers, then adds
``BUFx12f`` buffers at the ``axi_clk`` port one at a time until its mean
latency at the slow corner is nearest that of ``clk``, and stops with an
error when the two stay over 20 ps apart. The SRAM clock pins are
disconnected before the trees are built. Each is then fed by a ``BUFx12f``
of its own from the net that drives the nearest ungated leaf. With the
leaf's own cell (``BUFx4`` or ``BUFx8``) the SRAMs lagged the register
mean by up to 31 ps at the slow corner.

The latency of the register clock pins, midway between early and late
arrival, is given below for the routed layout.

=========== ======== ============ ================ ========== ===============
Clock       Corner   Mean         Registers        Skew       SRAMs
=========== ======== ============ ================ ========== ===============
``clk``     SS       378.2 ps     365.5 to 389.8   24.3 ps    379.2 to 387.3
``axi_clk`` SS       390.4 ps     387.7 to 392.4   4.6 ps
``clk``     FF       228.1 ps     217.9 to 238.6   20.7 ps    225.2 to 235.2
``axi_clk`` FF       235.8 ps     232.3 to 237.3   5.0 ps
=========== ======== ============ ================ ========== ===============

The two trees now lie 12.2 ps apart at SS and 7.7 ps at FF. At the
clock stage the chain took 18 buffers, and ``axi_clk`` came out 5.6 ps
later than ``clk``. Repair behind the tree added the rest. The
``axi_clk`` tree is 22 cells deep against 9 to 11 for ``clk``, because a
lightly loaded buffer of the chain adds about 15 ps where a level of the
``clk`` tree adds about 40. The depth of the plan is therefore not met,
while the tracking that it aims at is measured above.

Estimates now take the platform's extraction rules.
With the platform's wire values alone, the placement estimate of the
``clk`` tree came out 27 ps slower than extraction at the slow corner, and
a chain balanced on it ended 24 ps late after routing. With the rules the
estimate of the mean was 3 ps from extraction.

3 Hold at the fast corner
=========================

The earlier flow loaded the slow libraries alone, so hold was never
repaired at the fast corner. After extraction 3,133 ps of hold TNS
remained there. Of the 423 failing ends, 397 were data, address and
enable pins of the SRAMs, whose typical view asks for about 50 ps of hold
at every corner, 22 were the AXI settings sampled into ``clk``, and 4 lay
in the engines. The setup file
now defines the corners ``slow`` (SS) and ``fast`` (FF) and reads the
libraries of each, with the typical SRAM views in both. Setup repair
therefore works on the worse corner, which is always the slow one, and
hold repair at both, with 10 ps in hand behind the tree and after global
routing. The fast corner needed 4,139 hold buffers more.

4 Slew of the scan enable
=========================

A sign-off run of slack, clocks, electrical and structure on the first
layout of this flow failed the slew check by 0.3 ps on two pins::

  fail slew/func/SS: 2 pins over; worst rebuffer1630/A 0.3203 ns (at most 0.32),
       rebuffer1645/A 0.3201 ns (at most 0.32)

Both lie in the ``scan_en`` tree, which is held by case analysis in both
modes. The router's timer takes the slews of such a net as those of a
constant (42 ps at that pin), while sign-off takes them as switching. The
routing stage now lifts the case analysis for one slew repair with 10% in
hand, and the final report lists every slew and capacitance violation
with the case analysis lifted. On the first layout that report listed six
pins over 320 ps. After the fix it lists none.

5 Port buffers
==============

The next sign-off run failed one port::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: org_valid

Setup repair at placement had taken out the buffer of ``org_valid``, which
now drove an ``AND2x4`` at once. The clock stage now puts a buffer back on
every switching port whose net reaches a cell other than a buffer or an
inverter (16 ports on this layout), and marks all port buffers
``dont_touch`` so that later repairs keep them.

6 Sign-off checks run
=====================

``signoff run --only slack,clocks,electrical,structure`` was run on this
layout with the files of the configuration pointed at this build. The
structure check passed with the unread, constant and latch entries of
``[[allow]]``. The four checks passed, and their figures are listed below.

=============== ======== ==================================================
Check           Result   Figures
=============== ======== ==================================================
``structure``   pass     14 unread inputs, 20 constant outputs and one
                         lockup latch, each listed
``slack``       pass     42 items; ``func`` setup +4.3 ps at SS, hold
                         +13.3 ps at SS, +12.3 ps at TT and +8.8 ps at FF
``electrical``  pass     13 items, slew and capacitance in both modes
``clocks``      pass     16 items; skew 38 ps, port skew 13.7 ps, clock
                         pin slew 35.4 ps at TT
=============== ======== ==================================================

Sign-off put the mean ``clk`` and ``axi_clk`` arrivals at 378.5 and
389.6 ps at SS, 282.6 and 291.1 ps at TT, and 229.2 and 235.5 ps at FF,
within about 1 ps of the flow's own figures. Its setup slack was 1.4 ps
below the flow's and its fast-corner hold 4.0 ps above it. The clock check
took 65 minutes of the run.

7 Not checked
=============

DRC and LVS of the GDS, antennas, power, static IR drop, the bench on the
final netlist and equivalence were not run on this layout. The hand-off
Liberty views were written but not read back into a timing run of a top.
ASAP7 has one set of extraction rules, so the SPEF files of the two
corners hold the same wires.
