.. ===========================================================================
.. area_recovery.rst  where the area and power of release 1.0 go, and what
..                    release 1.1 takes out
.. ===========================================================================

==========================================
Area and power recovery (runs 23 to 36)
==========================================

1 Where the area and power go in release 1.0
============================================

``scripts/area_breakdown.py`` reads a synthesized netlist, a routed DEF,
or both, with the kit's LEF views for cell sizes and pin directions, and
with ``--power`` the sign-off command's ``power/instances.tsv`` of the same
layout. It counts cells, area and power by class, the inverters around
the registers, where the two largest classes of logic cells sit (by the
module of the registers that they feed, within six cells), the hold
buffers by the class of path that they mend, and the scan hops by
whether the two flops hang on one leaf net of the clock tree. Fill, decap
and tap cells are left out, as in the sign-off command's
``cell_area_um2``, which the script's total matches to the digit on the
routed layout (26,503.2 um2). It stops with an error on a file that it
cannot read; given a copy of the power table without the 990 cells
whose names start with ``hold1``, it stopped with ``990 cells of the
layout have no power``.

1.1 Synthesized netlist
-----------------------

The netlist of release 1.0 (``build/flow/synth/spr.v``, 134,334 cells and
7 macros, as rebuilt in run 23), by the script::

  class                 cells   area um2  of area
  register               35954   10484.5    48.4%
  complex, other         16581    2253.8    10.4%
  adder                   9650    1894.2     8.7%
  complex, OA332x1        9566    1534.2     7.1%
  complex, AO32x1        12641    1474.4     6.8%
  inverter, logic        32320    1434.3     6.6%
  clock gate              4060    1065.5     4.9%
  simple                  9478     851.1     3.9%
  xor                     3708     594.9     2.7%
  buffer, logic            374      65.4     0.3%
  tie                        2       0.1     0.0%
  all standard cells    134334   21652.5   100.0%

  registers                                35954
  inverters on a register's output         16118
  inverters on a register's data input     11689
  of these on both (register to register)   3609

Every register but the four reset flops is a ``DFFHQNx1``. The inverters
on register outputs drive 44,739 logic pins, 9,486 register data pins
and 392 output ports. The area here is that of the LEF views, which the
sign-off command also uses; synthesis's own report gives 21,467 um2.

Of the 12,641 ``AO32x1``, 6,261 feed registers of the engines' row
windows (``u_window``), 1,482 the row pair buffers and 1,063 the
decision units; of the 9,566 ``OA332x1``, 6,833 feed the row windows.
Each window holds 3,840 registers (a fill region and a read region of
8 x 16 words of 15 bits), whose data pins choose among three or four
sources each clock: these are its multiplexers.

1.2 Routed layout and power
---------------------------

The closed layout of release 1.0, as rebuilt in run 23 (its DEF equal byte
for byte to that of run 15), with the power of run 23's power check (TT,
the workload, ``func``)::

  class                    cells   area um2  of area  dynamic mW  leakage mW  total mW
  register                  35955   13118.9    49.5%      38.914      0.0333    38.948
  complex, other            16776    2279.1     8.6%       3.290      0.0133     3.304
  adder                      9649    1893.4     7.1%       4.221      0.0121     4.233
  complex, OA332x1           9565    1534.0     5.8%       2.310      0.0014     2.312
  complex, AO32x1           12519    1460.2     5.5%       1.342      0.0033     1.345
  inverter, logic           31044    1374.9     5.2%       4.296      0.0085     4.305
  clock gate                 4060    1182.8     4.5%      13.040      0.0901    13.130
  buffer, hold              13959    1098.6     4.1%       1.942      0.0012     1.944
  simple                     9621     863.6     3.3%       1.284      0.0132     1.297
  xor                        3730     615.0     2.3%       1.345      0.0023     1.347
  buffer, repair             4002     392.2     1.5%       3.062      0.0108     3.073
  buffer, clock tree         1341     312.6     1.2%      16.899      0.0048    16.904
  inverter, repair           5065     289.7     1.1%       3.891      0.0065     3.898
  buffer, port                968      70.9     0.3%       0.357      0.0002     0.357
  buffer, logic              116      10.2     0.0%       0.255      0.0002     0.256
  tie                        160       7.0     0.0%       0.000      0.0000     0.000
  all standard cells       158530   26503.2   100.0%      96.450      0.2011    96.651
  (macro, not counted)          7    9129.1        -      22.281      0.9023    23.184

  class of path                           hold buffers  area um2  power mW
  scan hop                                        9637     724.2     1.278
  port path                                       2062     184.4     0.544
  within clk                                      1945     162.2     0.093
  scan hop and within clk                          182      16.1     0.025
  within axi_clk                                    73       6.3     0.000
  between the clocks                                36       3.2     0.000
  into logic (and mixes)                            24       2.1     0.004
  all                                            13959    1098.6     1.944

  hops                  count  hold buffers
  same leaf, direct      6616             0
  same leaf, buffered     112           112
  other leaf, direct    19917             0
  other leaf, buffered   9289          9713
  all                   35934          9825

The instances of the power table add up to 119.8 mW, against the 139.8 mW
of the sign-off command's ``power_mw``, which the report splits into
clock 30.2, sequential 38.9, combinational 27.5 and SRAMs 43.2 mW. The
difference of 20.0 mW lies in the SRAMs, which the table gives 23.2 mW.
On the ECO database (run 24, ``power_mw`` 139.4 mW) the table's standard
cells take 96.26 mW, 0.39 mW less than on the closed one, of which 0.04
mW is leakage; the hold buffers and the clock cells are the same there. By class, the clock takes most of the power: the registers'
clock pins, the clock gates and the tree buffers together 69 mW of the
96.7 mW of standard cells. The hold buffers take 2.0 mW, two thirds of it
on scan hops.

The hold buffers are the largest weight that serves no function: 13,959
cells and 4.1% of the area, 69% of them on scan hops. A scan hop between
two flops on one leaf net of the tree needed a buffer in 112 of 6,728
cases, and one between leaves in 9,289 of 29,206. The chains were stitched
by place alone, in 16 bands of height, each band west to east, so only
one hop in five stayed on one leaf. The flops behind one clock gate form
one leaf (4,463 leaf nets, a median of 8 flops each; 31,723 flops sit
behind the 4,060 gates).

The inverters on register outputs come second. 14,333 of them remain in
the layout.

2 Changes judged
================

Each change was judged on a whole flow build of the closed database to
the routed layout and the leakage ECO, against release 1.0's build of the
same flow (run 23). Runs 25 to 34 were built at four threads, and run 35,
the chosen flow, at eight, with the same figures to the digit. Area is
the standard cells' area by the script; hold buffers are counted behind
the tree (CTS) and routed; setup and hold are the flow's own figures at
SS and FF, and the wire length is the router's.

Runs 25 to 34 each add one change, or try one, on top of the run named
in the second column.

=== == =============================================== ======== ======== ========== =========== ========= ======== ======= =======
Run On Change                                          CTS um2  CTS hold Routed um2 Routed hold Wire um   Setup ps Hold ps Hops um
=== == =============================================== ======== ======== ========== =========== ========= ======== ======= =======
23  -  Release 1.0, rebuilt                            26,405.3 12,820   26,503.2   13,959      1,200,056 +0.1     +11.3   98,359
25  23 Chains keep each gate's flops together          25,903.5 5,283    26,151.5   6,200       1,242,997 +12.2    +16.1   140,445
26  25 Delay cells for hold repair                     25,712.3 3,400    25,930.0   4,227       -         +17.1    +16.4   -
27  26 Setup repair after global route by few cells    25,712.3 3,400    25,742.3   3,901       1,240,857 +5.4     +16.8   -
28  27 Flops over 10 um from the gate's centroid alone 25,794.7 6,157                                                      97,493
29  27 The same at 25 um                               25,719.2 3,350                                                      130,912
30  29 Each gate's flops in nearest-neighbour order    25,640.5 3,691    25,686.7   4,475       1,186,796 +4.0     +13.9   112,739
31  30 Registers store their complement, all pairs     25,660.4 4,459    25,707.9   5,262       1,201,469 +5.8     +9.4    -
32  30 The same, register pairs left alone             25,640.1 3,562    25,696.5   4,503       1,194,747 +3.4     +12.6   -
33  30 Timing-driven placement keeps no buffers        25,624.4 4,138                                                      -
34  30 Synthesis at high effort                        25,641.1 4,467    25,678.9   5,099       1,190,724 +6.5     +10.9   -
35  30 Run 30 at eight threads, with the ECO           25,640.5 3,691    25,686.7   4,475       1,186,796 +4.0     +13.9   112,739
=== == =============================================== ======== ======== ========== =========== ========= ======== ======= =======

CTS and routed give the standard cells' area by the script and the hold
buffers behind the tree and after routing; setup at SS and hold at FF
are the flow's own figures on the routed layout, and hops is the sum of
the distances between the two flops of each scan hop. A blank is a run
that stopped at the clock trees, and a dash a figure not kept.

Run 25 alone cut the hold buffers behind the tree from 12,820 to 5,283,
but its routed layout gained 248 um2 over its tree: after global routing
two endpoints stood 6 ps short, and the setup repair resized 24,805 cells
for them (+0.5% of the area, 18,445 of them to a lower threshold). Run 27
repairs there a few cells at a time, which mended both in 7 cells. Run 25
also lengthened the scan hops by 43% and the wire by 3.6%, since a gate's
flops can spread over 25 um and more; runs 28 to 30 bound that. Run 30's
hops are 15% longer than release 1.0's, and its wire is 1.1% shorter.

3 Adopted
=========

Run 35 is the flow of release 1.1: the flow of release 1.0 with the three
changes below, on the same netlist (synthesis is unchanged), outline,
pins, macro places and power grid. Against release 1.0 it has 9,262
fewer cells and 816.5 um2 (3.1%) less cell area, 9,484 fewer hold
buffers, and 1.1% less wire.

- The scan chains (``flow/scan_stitch.tcl``) keep the flops of each clock
  gate together. Each flop carries the centroid of its gate's flops,
  unless it lies over 25 um from it; the bands of height and the order
  west to east go by that centroid, and within a gate the chain walks to
  the nearest flop not yet visited. Chain lengths, ends and the lockup
  latch are as before. In run 35, 29,226 of the 35,934 hops run between
  flops on one leaf net of the tree, against 6,728 in release 1.0.
- Hold repair alone may use the kit's RVT delay cells ``HB1xp67`` to
  ``HB4xp67`` (``repair_hold`` in ``flow/setup.tcl``). At FF an
  ``HB4xp67`` gives about 36 ps for the area of a ``BUFx4`` (0.102 um2),
  against about 15 ps for a ``BUFx2`` of 0.073 um2, which is some 1.7
  times the delay for the area. Every other repair keeps the thin cells
  barred, as before.
- The setup repair after global routing changes a few cells at a time
  (``-few_cells``), since the full repair spent 0.5% of the area on two
  endpoints a few ps short.

The 18 ps hold margin is unchanged for every class of path.

4 Not adopted
=============

- Register polarity (runs 31 and 32). The synthesis tool keeps every
  register's stored value, with or without its same-polarity rule, under
  the register policy that keeps names (all 35,950 scan registers were
  reported ``inverted``, that is, stored true behind an inverted output,
  in both builds). A netlist step of the project's own
  (``scripts/flip_registers.py``, kept for this record and run by hand,
  not by the flow) turned registers to store their complement where that took
  out more inverters than it added. On the netlist it took out 3,541
  inverters (155 um2), but the routed layout came out 21 um2 larger than
  run 30: 768 more hold buffers stood in for the inverters that had been
  the only delay between two registers, and the clock tree took 125 more
  buffers. Leaving those pairs alone (run 32) kept 1,749 inverters out
  and ended 10 um2 over run 30. No register stores its complement in
  release 1.1, so the equivalence proofs are those of release 1.0.
- Synthesis at high effort (run 34) built 2,352 fewer cells and 166 um2
  less by its own estimate, and the routed layout came out 8 um2 under
  run 30, within what the clock tree and hold repair vary by from one
  placement to the next (up to 125 clock buffers). The netlist was kept
  as it was, so that the RTL proof and the equivalence runs of release
  1.0 still stand for it.
- Timing-driven placement without its own buffering (run 33) moved the
  buffers to the incremental placement after the scan stitch, and the
  tree stage came out 16 um2 smaller, within the same spread.
- Larger clock sink clusters (20 sinks, 40 um) left the tree at 1,388
  buffers against 1,373 and were not routed.

5 Goals of release 1.1
======================

Run 36 is the sign-off command with ``--only power,slack,electrical,goals``
on the ECO database of run 35 (``signoff/spr_eco.toml``, eight jobs, 22
minutes). Its power, slack and electrical checks passed; its goals check
could not judge the area goals, whose figures the placement check gives,
which was not run, and so failed. Against release 1.0's ECO database
(runs 18 and 24) it gave:

================================ ================ ================
Figure                           Release 1.0      Run 36
================================ ================ ================
Power at TT on the workload      139.446 mW       136.651 mW
Clock / sequential               30.18 / 38.86 mW 28.99 / 38.93 mW
Combinational / SRAMs            27.22 / 43.18 mW 25.49 / 43.25 mW
Leakage at TT                    1.0635 mW        1.0328 mW
Setup, ``func`` at SS            +10.2 ps         +10.4 ps
Hold, ``func`` at FF             +6.2 ps          +12.5 ps
Hold, ``shift`` at FF            +8.6 ps          +12.5 ps
Slew and load limits             0 over           0 over
================================ ================ ================

By class, the standard cells take 93.40 mW against 96.26 mW: the hold
buffers 0.34 mW against 1.94, the clock gates 12.02 mW against 13.13, the
repair buffers and inverters 6.98 against 6.92, and the registers 38.93
against 38.86. The worst hold path in ``func`` at FF is now a scan hop
from ``u_decision.done_dx[2]`` of engine 1 to the register file
(+12.5 ps); the lockup latch's path, +6.2 ps before, is no longer the
worst.

The goals of release 1.1 stand in ``signoff/spr.toml`` and
``signoff/spr_eco.toml``:

- ``cell_area_um2`` at most 25,440 um2 on both databases, 4% under
  release 1.0. **Missed**: the best layout is run 35's, 25,686.7 um2, 246.7
  um2 or 1.0% over, 3.1% under release 1.0. After the hold buffers, three
  further changes that serve the design were tried (register polarity,
  synthesis effort, and placement without its own buffering, runs 31 to
  34), and none gained more than the spread of the clock tree and hold
  repair from one placement to the next. Half the cell area is the 35,950
  scan registers, each an ``SDFHx1`` of 0.36 um2, which no change of the
  flow reaches; the clock gates take 4.6%; and the four row windows'
  15,360 registers with their multiplexers, which only an RTL change could
  reach, take over a quarter. The goal is kept and listed as open in
  ``tb/pending`` for both databases, after the trials of section 7. CI
  judges the closed configuration's goals on the placed layout, where the
  area (24,964 um2) meets the goal, and the sign-off command fails a
  pending row under which nothing fails (seen on the placed layout with a
  trial row). The closed configuration is therefore named by its layout
  stage (``spr-routed``, or ``spr-placed`` with ``-D stage=placed`` in
  CI), and the row names the routed stage alone.
- ``power_mw`` at most 136.7 mW on the ECO database, 2% under release 1.0:
  **met** by run 36, 136.651 mW, a margin of 0.05 mW.
- ``leakage_power_mw`` of the leakage ECO at most 1.038 mW, set from the
  ECO's trial on run 35's closed database (1.066 to 1.036 mW by the flow's
  count) with 0.002 mW over it, as in release 1.0: run 36 read 1.0328 mW.

6 Causes found after run 36, not yet tried
==========================================

Run 38 rebuilt the flow of run 35 from commit 1f3f8c5 (THREADS=8, both
databases, 5 minutes 26 seconds). ``make area-breakdown`` gave the same
routed figures as run 35 to the digit (149,268 cells, 25,686.7 um2, 4,475
hold buffers). Three causes of area that the flow adds after synthesis
were then read from that layout; none has yet been changed or judged at
placement or after the tree.

- **The scan enable tree.** Of the 9,238 repair buffers and inverters
  (686.0 um2), 1,615 (159.4 um2) form the tree behind the port buffer of
  ``scan_en``, which drives the 35,954 scan enable pins (749 ``BUFx5``,
  267 ``BUFx3``, 79 ``BUFx8``, 242 ``INVx2``, 191 ``INVx4`` and others).
  The other 7,623 repair cells sit behind 3,760 drivers, at most 67 behind
  one. Read by a script of the layout tool that follows each repair cell
  back through other repair cells to the cell or port that drives them;
  the script was not committed.
- **Clock gates sized up by the tree builder.** All 4,060 clock gates
  are ``ICGx1`` in RVT after placement; after the tree only 12 are, and
  the rest are ``ICGx2`` to ``ICGx5``, most in LVT or SLVT (the DEFs of
  ``3_place`` and ``4_cts``). This adds 119.9 um2 (1,065.5 to 1,185.4) and
  puts the clock gates among the leakiest cells. The tree builder aims at
  a slew of 42.0 ps at the register clock pins (its message LPN-0154, from
  the libraries' default), while the sign-off command's clock check of the
  same layout (run 39, ``--only clocks``, four jobs) reads a worst
  clock-pin slew at TT of 30.5 ps against the limit of 60 ps, with port
  skew 11.0 ps at SS against 44.5 ps. A higher slew aim for the tree
  (``-max_slew``) is the next trial: it would also spare clock tree
  buffers (1,406, 304.7 um2) and clock power, and it must be judged for
  setup (run 35 kept 4.0 ps at SS) and for hold.
- **Hold margin by class of path.** Run 35's 4,475 hold buffers split into
  scan hops 2,099 (125.6 um2), port paths 1,374 (103.8 um2) and paths
  within ``clk`` 845 (65.8 um2). The 18 ps margin of section 6.1 of the
  floorplan document was set for register-to-register paths within
  ``clk``; whether scan hops and port paths need all of it has not been
  examined.

Together these hold about 500 um2 of cells that the flow adds for reasons
other than function; the goal needs 246.7 um2 of it. Runs 40 and 41 below
show that the clock gates' share is not among it.

Run 37, the whole sign-off run of the ECO database of run 35 from a clean
clone of commit 28dd59a, was ended by a stop of the machine; its log and
its verdict were lost, so no figure of it is used here, and it is no
sign-off.

Run 40 tried the first of these. It was the flow of run 38 with the tree
builder's slew aim raised to 55 ps (``-max_slew 55`` on
``clock_tree_synthesis`` in ``flow/cts.tcl``), rebuilt from the placement
of run 38 to the routed layout at eight threads. It came out worse and
was not adopted:

========================== ============ ============
Figure                     Run 38       Run 40
========================== ============ ============
Standard cells, um2        25,686.7     25,729.4
Clock gates, um2           1,185.4      1,166.1
Clock tree buffers         1,406        1,462
Hold buffers               4,475        4,963
Setup at SS (flow), ps     +4.0         +2.3
Hold at FF (flow), ps      +13.9        +14.4
========================== ============ ============

The clock gates stayed sized up (only 20 of 4,060 were ``ICGx1`` after
routing), so the slew aim is not what sizes them: the tree builder sizes
its cells, the gates among them, by the load that they drive.

Run 41 kept every clock gate at its synthesized size through the tree
(``set_dont_touch`` on the ``ICG`` cells ahead of ``clock_tree_synthesis``,
on the flow of run 38, from its placement). The tree builder then put
6,979 buffers behind the gates in place of 1,373, and the routed layout
came out at 157,264 cells and 26,881.3 um2 (clock tree buffers 1,465.7
um2, clock gates 1,065.5 um2, 6,872 hold buffers), with setup +6.8 ps at
SS and hold +12.3 ps at FF by the flow. Not adopted: sizing the gates up
is the cheaper way to drive their flops, and the 119.9 um2 that it adds
is not waste.

7 Trials of the scan enable tree and the hold margin
====================================================

Runs 42 to 44 tried the two causes of section 6 that runs 40 and 41 left.
Each was the flow of run 38 with one change, rebuilt at eight threads from
its floorplan to the routed layout. None was
adopted, and the flow of release 1.1 stays that of run 35.

The scan enable tree is built by the placer. Its timing-driven mode keeps
the buffers of its own repair (message GPL-0107, 651.9 um2 in the first
global placement of run 38), and that repair strings ``scan_en`` out over
20 levels, most buffers driving 20 to 60 scan enable pins and the next
buffer. Read by walking the net from the port in run 38's routed layout,
the tree holds 1,677 cells and 166.0 um2. Runs 42 and 44 held the net from
the placer (``set_dont_touch`` until after the incremental placement) and
put a tree of the flow's own ahead of the repair in ``flow/place.tcl``:
the 40,013 scan enable pins were halved by place until each group met a
size, each group went behind one buffer at its centre, and those buffers
went in groups of 16 behind another.

- Run 42: groups of at most 160 pins, each behind a ``BUFx8`` (256 leaf and
  16 trunk buffers). The repair still buffered inside most groups, whose
  wire at SS breaks the 320 ps slew limit of the kit, so the tree came to
  1,353 cells and 174.8 um2.
- Run 44: groups of at most 48 pins within 12 um, behind ``BUFx4`` (1,230
  leaf and 128 trunk buffers). The tree came to 1,307 cells and 139.2 um2,
  26.8 um2 under run 38's, but the tree stage put 364 more buffers on the
  clock (1,770, 432.3 um2) and setup ended 0.9 ps short at SS. Why the
  clock tree grew was not examined.

Run 43 repaired the scan hops to a margin of 12 ps and every other path
to 18 ps, at both hold repairs (after the tree and after global routing).
The 35,507 scan hops were those flops whose scan input is driven, through
buffers only, by another scan flop. Their scan input checks were turned off
(``set_disable_timing -from CLK -to SI``) while the rest was repaired to
18 ps, and then their data input checks while the hops were repaired to
12 ps. 12 ps keeps the 6 ps that chip timing read flat can lose (section
6.1 of the floorplan document) and 6 ps for the gap between the flow's
estimate and the sign-off command on scan hops (run 36's worst scan hop,
+12.5 ps at FF, against the flow's 18 ps aim). The scan hop buffers fell
from 2,099 to 1,274 (125.6 to 75.3 um2), but those within ``clk`` rose from
845 to 1,173 and those on port paths from 1,374 to 1,554, so that all the
hold buffers fell by only 18.8 um2. A buffer ahead of the split of a
flop's output can mend a scan hop and a functional path at once, which two
passes cannot do; that this is the cause was not checked.

The figures below are the flow's own, from ``make area-breakdown`` and
the flow's final report of each layout. Run 43's placement equals run
38's (143,645 cells), and so does its scan enable tree.

========================== ============ ============ ============ ============
Figure                     Run 38       Run 42       Run 43       Run 44
========================== ============ ============ ============ ============
Standard cells, um2        25,686.7     25,730.3     25,668.0     25,804.7
Cells                      149,268      149,546      148,990      149,598
Scan enable tree, um2      166.0        174.8        166.0        139.2
Clock tree buffers         1,406        1,358        1,406        1,770
Hold buffers               4,475        4,822        4,197        4,548
Hold buffers, um2          305.7        327.6        286.9        313.1
Setup at SS (flow), ps     +4.0         +2.3         +3.8         -0.9
Hold at FF (flow), ps      +13.9        +10.6        +11.1        +12.5
========================== ============ ============ ============ ============

Run 43 came 18.7 um2 (0.07%) under run 38. It was not adopted: it spends
6 ps of hold margin at the fast corner on 35,507 paths, against the 10 ps
that section 6.1 of the floorplan document keeps at sign-off, for 0.07% of
the area. Runs 42 and 44 are larger than run 38.

Since run 30, ten changes of synthesis and the flow have been tried (runs
31 to 34 and 40 to 44), and none came more than 0.1% under run 35's cell
area. Half of it is the 35,950 scan registers, which the scan target
fixes, and the rest that the breakdown shows is logic of the function
(the row windows, the adders) and the clock gates' sizing. The goal of
25,440 um2 is kept and listed as open in ``tb/pending`` for both
databases, with run 38's figure.

