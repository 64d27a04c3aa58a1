.. ===========================================================================
.. floorplan.rst  floorplan, power grid and clocking of spr
.. ===========================================================================

=========================================
Elecampane-SPR floorplan and clocking
=========================================

1 Outline
=========

The block is one flat level on ASAP7, in a core of 319.3 x 199.5 um (1.6:1)
inside a die of 321.5 x 201.7 um. The core is sized for 53% starting
utilization, counting standard cells after the scan swap, taps and macros.

The sizing is derived below from the synthesized netlist of run 4 (see
*Runs of spr*).

=========================================== ============
Item                                        Area (um2)
=========================================== ============
Standard cells as synthesized               21,432
Scan swap, 35,923 flops x 0.0729 um2        2,619
Taps                                        about 580
Six 256x128 macros, 16.72 x 84.0 um each    8,427
One 256x64 macro, 16.72 x 42.0 um           702
Total                                       33,760
Core at 53%                                 63,700
=========================================== ============

The outline is provisional until RTL freeze and is set again from the
frozen netlist by the same rule. The outline above is release 1.0's. The
netlist with the reset mend is 60 um2 smaller after the scan swap, and
the same rule gives it a core of 318.87 x 199.26 um in a die of 321.03 x
201.42 um (*Reset mend between the clock domains*, section 3).

2 Placement of the macros
=========================

All macros stand upright, R0 or MY, never rotated. The macros have every
pin on their left edge in M4, so the orientation puts the pin edge toward
the logic that uses it. The six 256x128 macros form one row whose bottom
edge lies 11.9 um above the south core edge, which leaves rows for taps
and the south band beneath them.

The positions, from west to east, are given below.

================= ============ ============= =============================
Macro             x (um)       Orientation   Pin edge faces
================= ============ ============= =============================
O0                46.9         MY            West engine column
B0                118.3        R0            West engine column
B1                135.0        MY            Crossbar channel
B2                169.7        R0            Crossbar channel
B3                186.5        MY            East engine column
O1                257.8        R0            East engine column
A (256x64)        152.4        R0            North band, over the channel
================= ============ ============= =============================

Each macro has a halo of 1.08 um. The above-line macro A stands against
the north core edge above the crossbar channel, where the predictor and
scheduler sit.

3 Regions
=========

The logic is placed by data flow. The engine columns run the full core
height on either side of the bank row, and the shared logic lies in the
bands north and south of the banks and in the strips at the west and east
edges.

The regions and their contents are listed below. They are the floorplan's
plan for the placer, not fences. The only placement regions are those of
the two pass-through stages, and they are removed before repair.

================ ===================== =========================================
Region           x range (um)          Contents
================ ===================== =========================================
West strip       1.1 to 46.9           Pass-through stage 1 at the pin group,
                                       AXI4-Lite slave, reference windows and
                                       SATD of engines 0 and 1
West engines     63.6 to 118.3         Engines 0 and 1
Bank row         118.3 to 203.2        B0 to B3 and the crossbar channel
North band       118.3 to 203.2        Intake, scheduler, predictor, result
                 (y 97.0 to 200.6)
South band       118.3 to 203.2        Fetch request and return, mode decision
                 (y 1.1 to 13.0)
East engines     203.2 to 257.8        Engines 2 and 3
East strip       274.5 to 320.4        Pass-through stage 2 at the pin group,
                                       reference windows of engines 2 and 3
================ ===================== =========================================

The pass-through bus enters on the west edge and leaves on the east edge.
During global placement each of its two stages is held in a region of its
own beside the pin group of its edge, as tall as the pin group (about 72
um) and 3.4 um wide, which is its 264 registers at about 40% of the rows.
The placer keeps all other cells out of a region, so the regions are
removed before repair. Repair and hold buffers on the bus then go where
its wires run, and the rest of both strips takes engine logic, mostly the
reference windows of the nearest engines. The crossing nets are held to
M4 to M6 and run in the north band, away from the bank row, where M6 is
the only free horizontal layer.

The strips' north halves hold the registers below after routing (run 14).

================================ ============== ==============
Unit                             West strip     East strip
================================ ============== ==============
Pass-through stage               264            264
Engine reference windows         1,682          2,891
Engine SATD                      1,192          28
Engine vertical filters          0              161
AXI4-Lite slave and result       194            0
================================ ============== ==============

Global routing of run 14 puts all of the crossing nets' guides in the
north band, 43% on M4 and 44% on M6, and the worst cut across the bank row
uses 37.3% of the M6 tracks, against a budget of 60%.

4 Pins
======

The pins lie on the edges that face their partners.

================ ==============================================================
Edge             Ports
================ ==============================================================
North            ``is_*``, ``org_*``
South            ``ref_*``, ``md_*``
West             ``s_axi_*``, ``pt_in_data``, clocks, resets, ``scan_en``,
                 ``scan_in``
East             ``pt_out_data``, ``scan_out``
================ ==============================================================

5 Power grid
============

The grid has one supply pair. The M1 and M2 followpins feed the rows. M8
and M9 form a mesh above the whole core, macros included, with no straps
on M3 to M7. The mesh is sized from the block's density of about 2.2
W/mm2 (139 mW on 0.064 mm2), which draws about 5 mA from each bump of a
rail at a 40 um pitch.

The M9 straps are 1.6 um wide every 5.4 um for each net, the widest that
a single cut may land on. Every rail has an M8 strap of its own net above
it, 0.144 um wide, so that M8 covers about half the core and carries
current across the macros and the channels between them. Wider M8 straps
would cover rails of the other net, whose stacks could not pass.

Each rail joins M8 by a single-cut stack under every M9 strap of its net,
and M8 joins M9 by a row of up to 14 cuts at every crossing. Each macro's
M4 supply pins join M8 by single-cut stacks where a pin lies under an M8
strap of its net, beneath an M9 strap of that net, about 90 stacks a net
on each macro.

The grid is fed at M9 points under the SoC's bump array, a 40 um square
grid for each rail with a VSS bump on the block's origin and the VDD bumps
offset by half a pitch both ways. Each bump's 16 um pad feeds every M9
strap of its net beneath it. The feed points are listed in the sign-off
configuration and written from the floorplan by
``scripts/bump_sources.py``. ``flow/ir.tcl`` estimates the drop of a
saved stage from the same bumps, at a data activity that gives the
workload's power.

6 Clocks
========

``clk`` drives one balanced tree of LVT buffers on M4 to M7, with the SRAM
clock pins on the register tree. ``axi_clk`` drives its own tree of the
same buffer cells. Its 130 registers need a tree of only four levels, so
a chain of ``BUFx12f_ASAP7_75t_L`` cells, the tree's own root cell, is
placed at the ``axi_clk`` port and lengthened one cell at a time until
the mean insertion delay of ``axi_clk`` at the slow corner is nearest that
of ``clk`` (17 cells in run 14). Chain and tree use the same cells as the
``clk`` tree, so the two clocks track over corners. Register groups of
eight bits or more that share an enable are gated by ``ICGx1_ASAP7_75t_R``
cells, and each engine's datapath has a gate that stops it while the
engine has no unit. Every gate's test enable is ``scan_en``.

The mean insertion delays of run 14, from ``make clock-report`` on the
extracted layout, are listed below. The report fails when the two means
lie more than the 20 ps port skew apart at any corner.

======== ============ ============ ============
Corner   ``clk`` (ps) ``axi_clk``  Difference
                      (ps)         (ps)
======== ============ ============ ============
SS       365.8        365.0        -0.8
TT       277.0        273.2        -3.7
FF       227.2        221.6        -5.6
======== ============ ============ ============

6.1 Hold margin
---------------

Hold is repaired at both corners behind the tree and again after global
routing, with a margin of 18 ps. Inside a block that chip timing reads
flat, hold can come out 4 to 6 ps worse than in the block alone, and the
flow's own estimate at the fast corner was up to 5 ps better than the
sign-off timing of the same layout on the paths that cross between the
clocks. The margin keeps every register-to-register path within ``clk``
above 10 ps at sign-off with both allowances taken.

The margin was set from two routed layouts of the same placement (runs
14a and 14) and from the sign-off timing of run 13, whose flow repaired
to 10 ps. The figures are listed below. Hold is that of the sign-off
command's ``func`` mode at FF.

=============================================== =========== ===========
Figure                                          10 ps       18 ps
=============================================== =========== ===========
Hold buffers added by the flow (runs 14a, 14)   7,876       13,958
Cells (runs 14a, 14)                            152,437     158,530
Worst hold within ``clk`` (runs 13, 14)         +8.6 ps     +14.6 ps
Hold endpoints under 15 ps (runs 13, 14)        2,178       99
Worst hold of all (runs 13, 14)                 +5.2 ps     +6.2 ps
=============================================== =========== ===========

The margin cost 6,082 hold buffers, about 4% of the cells and 460 um2.
From release 1.1, hold repair may use the kit's RVT delay cells
(``HB1xp67`` to ``HB4xp67``), which give about 1.7 times the delay of a
``BUFx2`` for their area; every other repair keeps them barred. With the
chain order of section 7, the routed layout of run 35 holds 4,475 hold
buffers (305.7 um2) at the same margin, against 13,959 (1,098.6 um2) in
release 1.0.
The six endpoints still under 10 ps at FF all start at a port or in the
other clock. The worst, +6.2 ps, runs from the chain 15 lockup latch on
``axi_clk`` to the first ``clk`` flop of that chain, and it already
carries the 20 ps port-skew allowance in its uncertainty. The port paths,
the worst at +9.3 ps from ``ref_rsp_data[100]``, are timed again in chip
timing from the block's Liberty views.

7 Scan
======

The flip-flops are swapped to ``SDFHx1`` after the floorplan and stitched
by location after the first global placement into 16 chains of 2,247 or
2,248 flops. Each flop inverts, since ``SDFHx1`` has only an inverted
output. From release 1.1 the chains keep the flops of each clock gate
together: a flop takes the centroid of its gate's flops as its place
(unless it lies over 25 um from it), the 16 bands of height and the order
west to east go by that place, and within a gate the chain walks to the
nearest flop not yet visited. Most hops then join two flops on one leaf
of the clock tree, which seldom need a hold buffer: in run 35, 29,226 of
the 35,934 hops, against 6,728 in release 1.0, and 2,099 hold buffers on
scan hops against 9,637 (``runs/area_recovery.rst``). Chain 15 starts with the 130 ``axi_clk`` flops, then a lockup
latch (``DLLx1``), then ``clk`` flops, so ``scan_in[15]`` is timed to
``axi_clk``. The four reset synchronizer flops have no scan, because ASAP7
has no scan flop with an asynchronous reset.
