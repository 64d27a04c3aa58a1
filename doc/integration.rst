.. ===========================================================================
.. integration.rst  notes for chip integration of spr
.. ===========================================================================

==================================
Elecampane-SPR integration notes
==================================

1 Deliverables
==============

The block is handed over as one flat hard macro on ASAP7, of 321.462 x
201.690 um in release 1.0, with two databases of the same layout. The closed database is the
signed-off layout as the flow builds it. The ECO database is the closed
one after leakage recovery, which swapped cells to higher threshold
flavours in place, and it is the product. Both carry the same ports,
pins, outline, placement, clock tree and wires.

Release 1.0 is commit 8eedffa. Both of its databases are signed off by
the sign-off command: the closed one by the whole run 15 and again by run
19 with the command's release bars, the ECO one by the whole run 18 with
the release bars (``runs/signoff_closed.rst``, ``runs/signoff_release.rst``).
Release 1.0.1 (commit 209656d) changes nothing that these notes give: its
release runs 23 and 24 rebuilt both databases from a clean clone and
passed with the same figures (``runs/signoff_release_101.rst``).

The current layout is not a release. Its outline is 321.030 x 201.420 um,
which the floorplan's rule of 53% starting utilization sizes from the
mended netlist, 0.432 um narrower and 0.270 um lower than release 1.0's;
its pins keep their edges and order, and its macros their row and order.
It takes the flow of the area and
power recovery (scan chains by clock gate, hold repair with delay cells)
and the RTL with the reset mend (section 4), so its cells, clock
insertion, power and views differ. Its figures are given below beside
release 1.0's. Its closed database passed every check of the sign-off
command but the recovery's own goal of cell area in the whole run 55, and
its ECO database passed 28 checks in the whole run 58 and missed the
goals of power, leakage and cell area (``runs/reset_domains.rst``). The
misses are listed as open, so both runs ended in ``SIGNOFF OPEN``, and
neither database is signed off. With the present testbench, which also
checks the spacing and handshake of the result link, the whole run 60 of
the closed database gave the same verdict and figures, and the bench and
gate-level runs passed on the ECO database (run 61,
``runs/result_link.rst``).

``make handoff`` builds the views of both databases from a clean
checkout, in ``build/handoff/closed`` and ``build/handoff/eco``, and checks
each Liberty view, the abstract and both constraint files against the
routed block. The views are listed below.

=================== ========================================================
View                Contents
=================== ========================================================
``spr.gds``         Routed block with the kit's cells merged
``spr.lef``         Abstract: outline, pins, obstructions on M1 to M9
``spr_func_*.lib``  Timing views in ``func`` mode at SS, TT and FF
``spr.v``           Routed netlist with scan
``spr_*.spef``      Extracted parasitics at SS, TT and FF
``func.sdc``        ``func`` constraints, written out by the timer
``shift.sdc``       ``shift`` constraints, written out by the timer
``vt_mix.txt``      Cells by threshold flavour
=================== ========================================================

No timing view of ``shift`` mode is handed over. A ``shift`` view at FF
differed from the ``func`` view only on the two clock pins, by under 1 ps,
and the ``func`` view has every scan input and output arc.

2 Pins and budgets
==================

Every data input is captured by a register and every output comes from a
register. The pins lie on the edge that faces their partner, on M4 and
M6 for the east and west edges and on M5 for the north and south edges.
The budgets below are the external delays of the block's constraints, from
the mean clock arrival at the block's registers, and they apply at every
corner.

======= ========================================= ======= ======================
Edge    Ports                                     Clock   External delay
======= ========================================= ======= ======================
North   ``is_*`` (66), ``org_*`` (130)            clk     355 ps in and out
South   ``ref_req_*``, ``ref_rsp_*`` (180)        clk     490 ps in and out
South   ``md_*`` (66)                             clk     400 ps in and out
West    ``pt_in_data`` (264)                      clk     445 ps
East    ``pt_out_data`` (264)                     clk     445 ps
West    ``s_axi_*`` (106)                         axi_clk 800 ps in and out
West    ``clk``, ``axi_clk``, ``rst_n``,          none    see sections 3 and 4
        ``axi_rst_n``
West    ``scan_en``, ``scan_in`` (16)             both    40% of the period
East    ``scan_out`` (16)                         clk     40% of the period
======= ========================================= ======= ======================

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving each input and 4
fF on each output. The minimum external delay is 0 on every port. The
Liberty views are written without the input drivers, so that chip timing
applies its own. The views keep the constraints' 5% on-chip variation,
which changes the input setup and hold arcs and the minimum period but not
the clock-to-output arcs; chip timing that derates the block again counts
that 5% twice on the inputs.

3 Clocks
========

``clk`` is the core clock at 889 ps. ``axi_clk`` must be ``clk`` divided by
two from the same source, with its rising edges aligned to every other
``clk`` rising edge at the block's ports. The block times the paths between
the two clocks as synchronous paths and has no synchronizers on them.

The two clock ports may arrive at most 20 ps apart at every corner and at
every instance of the block. The block's constraints add these 20 ps to the
uncertainty between the two clocks in both directions, on top of the 27 ps
setup and 8 ps hold uncertainty of each clock.

The chip must balance each clock port to the block's insertion delay,
which is the mean arrival at the block's registers. The figures of the
current layout, from ``make clock-report`` after the whole sign-off run 50
of its ECO database, and of release 1.0, after run 21, are listed below.
The ECO keeps every clock cell and wire, so they hold for both databases
of a layout. The current layout's insertion delay is 19 to 28 ps shorter
than release 1.0's.

======== ======== ============ ============ ============ =============
Layout   Corner   ``clk`` (ps) ``axi_clk``  Difference   ``clk`` skew
                               (ps)         (ps)         (ps)
======== ======== ============ ============ ============ =============
Run 50   SS       338.3        340.4        +2.1         28.0
Run 50   TT       254.9        254.3        -0.6         22.6
Run 50   FF       208.5        206.2        -2.2         21.1
1.0      SS       365.8        365.0        -0.8         28.7
1.0      TT       277.0        273.2        -3.7         22.0
1.0      FF       227.2        221.6        -5.6         20.2
======== ======== ============ ============ ============ =============

In scan shift both clocks come from the tester at 10 ns.

4 Resets
========

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. Both are asynchronous to assert and are released through a
two-flop synchronizer of their own clock, on the second rising edge after
the port rises. From the moment a reset falls, the readies and valids of
its domain's ports are low.

``rst_n`` must reset the encoder core's ``clk`` domain at the same time as
the block, including the integer-search, original-pixel, fabric and
mode-decision partners, and the fabric must have no return beats
outstanding for the block when ``rst_n`` is released. The block has no
means to discard stale beats. ``axi_rst_n`` may be asserted alone;
refinement continues on the block's shadowed settings. The interface
specification gives the first accepted transfer after each reset.

Each reset port is bounded to one period of its clock into its
synchronizer and the gating behind it. The registers that one domain reads
from the other reset from a copy of the synchronized reset registered on
their own clock, so the paths from that copy are timed as synchronous
paths. During scan shift the tester holds both resets released.

5 Pass-through bus
==================

The encoder core's 264-bit reconstructed-pixel bus enters on the west edge
(``pt_in_data``) and leaves on the east edge (``pt_out_data``) two ``clk``
cycles later. The block holds two of the bus's register stages, one at
each pin group, so the chip sees 445 ps outside the block at each end and
the crossing is a full cycle inside it. The bus has no valid, no reset and
no clock gate. Its crossing runs on M4 to M6 in the north band of the
block.

6 Scan
======

The block's 35,954 scan flops (``SDFHx1``, which has only an inverted
output) are stitched by location into 16 chains of 2,247 or 2,248 flops
from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 starts with the 130
``axi_clk`` flops, passes a
lockup latch (``DLLx1``) and goes on through ``clk`` flops, so
``scan_in[15]`` is timed to ``axi_clk``. Each chain inverts at every flop.
The four reset synchronizer flops have no scan, since the kit has no scan
flop with an asynchronous reset.

``scan_en`` high selects shift. The ``shift`` constraints hold it at 1 and
time both clocks at 10 ns; ``func`` holds it at 0. Every clock gate's test
enable is ``scan_en``, so the gates are open in shift, and the SRAM enables
are held off.

7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, on M8 and M9 straps.
The SoC may route over the block only above M9. The block's grid is fed
at M9 points under the SoC's bump array, assumed as a 40 um square grid
for each rail with a VSS bump on the block's origin and the VDD bumps
offset by half a pitch both ways, each bump with a 16 um pad over the
block's M9 straps. The sign-off run takes every such point over the block
as a supply source.

The figures below are those of the sign-off command on the closed
database (run 15), with the workload run of the testbench at the signed-off
period and the SRAMs at full access (3 mW per 256x128 and 2 mW per 256x64).

================================ ======================================
Figure                           Value
================================ ======================================
Total at TT on the workload      139.8 mW
Internal, switching, leakage     78.0 mW, 40.8 mW, 1.10 mW
Clock network                    30.2 mW
SRAMs                            43.2 mW
Workload                         66.1 us at 889 ps
================================ ======================================

On the ECO database (runs 16 and 18) the sign-off command read 139.4 mW
in all, with 1.06 mW of leakage, and the same drop.

The current layout's ECO database (runs 50 and 58) reads 138.76 mW in all at TT
on the same workload, with 1.067 mW of leakage, and passes the drop
limit (``runs/reset_domains.rst``).

The static drop limit is 2% of the 0.7 V supply for each rail in all,
block and SoC together. The block's own grid drops 1.51% (10.6 mV) on VDD
and 1.45% (10.1 mV) on VSS, both worst at the above-line SRAM, which
leaves 0.49% (3.4 mV) on VDD and 0.55% (3.9 mV) on VSS to the SoC's grid
and bumps above the block.

8 Threshold flavours
====================

The cells of each database by threshold flavour are listed below, from
each database's ``vt_mix.txt``, with the block's leakage from the ECO's
report (the kit's Liberty at each corner, the SRAMs' typical views at
both). The current layout's databases are those of run 49, and release 1.0's
those of runs 15 (closed) and 16 (ECO). The specification allows at most
35% SLVT and asks for at least 30% RVT after recovery.

============== ================ ================ ============== ============= =============
Database       RVT              LVT              SLVT           Leakage TT    Leakage SS
============== ================ ================ ============== ============= =============
Closed, run 49 115,212 (77.4%)  25,410 (17.1%)   8,284 (5.6%)   1.107 mW      2.399 mW
ECO, run 49    122,937 (82.6%)  21,399 (14.4%)   4,570 (3.1%)   1.074 mW      2.196 mW
Closed, 1.0    119,792 (75.6%)  29,680 (18.7%)   9,058 (5.7%)   1.106 mW      2.409 mW
ECO, 1.0       130,236 (82.2%)  23,362 (14.7%)   4,932 (3.1%)   1.068 mW      2.171 mW
============== ================ ================ ============== ============= =============

The SRAMs' typical views account for 0.902 mW of the leakage at both
corners. The clock tree cells and clock gates keep their flavour in the
ECO.

9 What the views leave out
==========================

- The paths between ``clk`` and ``axi_clk`` inside the block are timed by
  the block with the 20 ps port skew allowed in section 3. The Liberty
  views do not expose them, so chip timing must check the port skew at each
  instance.
- The SRAMs have typical timing views only. The block times them at every
  corner with the typical view and 10% of derate, so every slack that
  passes through an SRAM is an estimate.
- ``scan_en`` has no timing arc in either view, because both modes hold it
  constant.
- The Liberty area is the cells' area (34,658.5 um2 in the current layout, 35,447
  um2 in release 1.0), not the footprint, which is in the abstract.
- Power and drop figures come from one workload run and are estimates.
