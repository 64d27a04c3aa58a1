.. ===========================================================================
.. eco_leakage_trial.rst  first trial of the leakage recovery ECO
.. ===========================================================================

====================================
Leakage recovery ECO of spr, trial 1
====================================

1 Run
=====

``make eco THREADS=4`` ran on the closed layout of run 12, the one that
passed the whole sign-off of run 13, copied with its stage stamps into
this checkout's build folder. The ECO swaps the threshold flavour of cells
on that layout, writes ``build/eco/6_final.{odb,def,v,spef,gds}`` and a
report, and took 5 minutes 13 seconds: 4 minutes 25 seconds in the layout
session, 26 seconds for the four leakage sessions and 24 seconds for the
GDS. The ECO needs no RTL or test change, so ``eco/`` holds no patch.

The sign-off command then ran on the ECO with
``--only frozen,slack,electrical,clocks`` and the configuration
``signoff/spr_eco.toml``. A whole sign-off run of another checkout started
beside it after 19 minutes and the machine ran out of memory, so the trial
was stopped after three of its four checks (section 5).

2 Method
========

Every cell whose flavour is SLVT or LVT may move up one flavour per round,
except the cells of the clock trees (every cell with an output in a clock
network: 1,735 clock buffers and 4,004 clock gates), the lockup latch and
65 cells that the flow holds with dont_touch. The SRAMs and the taps stay
as they are. 32,979 cells were candidates.

Each master and its target are compared in the database before a swap:
outline, site and every pin shape must agree. The kit's three flavours of
a cell differ only in the implant layers (``SLVTN``, ``LVTN``, ``RVTN`` and
their P twins) of the obstruction, so every swap of the trial is a swap of
like cells with no move and no new wire.

SLVT goes to LVT first, because a SLVT cell leaks about ten times an LVT
one at TT and an LVT one about ten times an RVT one. Each step runs seven
rounds. A round swaps every candidate whose worst setup slack over its
pins, in both modes at both corners, is at least the guard plus 100, 50,
25, 12, 6, 3 or 0 ps, times again, and reverts cells until no endpoint
lies below its floor. For a failing setup path the swapped capture flop
goes back first, then the swapped cells of the path by largest delay until
20% of their delay covers the shortfall. An endpoint that still fails, and
every failing hold endpoint, has the swapped cells around its path
reverted, one net further out each time: side loads, drivers of side
inputs and the flops on the clock nets of its ends. A reverted cell is not
proposed again in that step. Slew and capacitance are then checked with
``scan_en`` free, as sign-off judges that tree, and every endpoint is
checked against its floor once more.

The flow's fill takes the flavour of the cell to the left of its gap (every
one of the 201,127 fill and decap cells of the closed layout does). Fill
behind a swapped cell is given the master of the new flavour in place,
which keeps its name and site, so the fill is what the flow's fill step
would place and no cell is removed.

Timing uses the closed layout's extraction. The ECO's DEF is compared line
by line with the closed one, and it may differ only in the flavour of
masters: the same cells on the same sites, and the same pins, nets and
wires. 43,430 lines differed so, and no other. The ECO's fresh extraction
matches the closed one but for the masters' names in the connection lists
and 80 of its 7.0 million lines, whose values differ in the sixth digit.

3 Guards
========

The guards are taken from the closed layout's endpoint slacks, read by the
ECO's session (extraction of the flow, both corners loaded) and by the
sign-off run 13. Their differences are given below, in ps, as the ECO's
session minus sign-off, with the endpoints grouped by their sign-off slack.

=================== ========== ======= ======== ========= =========
Endpoints           Count      Median  1st pct  99th pct  Largest
=================== ========== ======= ======== ========= =========
Setup SS, all       77,134     -3.0    -20.4    +3.5      +19.9
Setup SS, <100 ps   860        -6.2    -17.7    +6.6      +11.1
Setup SS, 100-200   11,139     -9.8    -26.6    +4.8      +11.4
Hold FF, <60 ps     63,142     +0.4    -8.1     +2.7      +11.3
=================== ========== ======= ======== ========= =========

The setup guard is 20 ps at SS. The ECO's session reads up to 11.4 ps more
setup slack than sign-off at the closed endpoints under 200 ps, so 20 ps
there keeps about 9 ps at sign-off. The closed layout has one endpoint
under 24 ps (6.3 ps, 11.3 ps at sign-off), so the guard costs no other
path its recovery. The hold guard is 10 ps at both corners, the block's
hold margin. An endpoint that the closed layout had below a guard must not
fall below its closed slack. The current closed layout had 20 hold
endpoints under 10 ps at FF, and none of them fell. Hold is checked in
every round because smaller pin loads speed up drivers and clock nets,
although a slower master only delays data.

4 Results
=========

The swaps of the trial are given below by round, from the ECO log.

=========== ========== ========== ======== ========== ==========
Step        Threshold  Proposed   Kept     Setup WNS  Hold WNS
=========== ========== ========== ======== ========== ==========
SLVT, LVT   120 ps     8,865      8,770    6.7 ps     3.8 ps
SLVT, LVT   70 ps      5,015      4,286    7.0 ps     3.8 ps
SLVT, LVT   45 to 20   653        399      7.0 ps     3.8 ps
LVT, RVT    120 ps     4,528      4,359    7.4 ps     3.8 ps
LVT, RVT    70 ps      13,068     8,307    7.8 ps     7.5 ps
LVT, RVT    45 ps      4,965      1,909    8.0 ps     7.5 ps
LVT, RVT    32 to 20   9,303      466      8.0 ps     7.5 ps
=========== ========== ========== ======== ========== ==========

In all, 22,629 cells changed: 7,588 from SLVT to LVT, 5,867 from SLVT to
RVT and 9,174 from LVT to RVT. No cell had to go back for slew or
capacitance, and 20,801 fill cells took the new flavour of their
neighbour. The worst setup slack rose from 6.3 to 8.0 ps and the worst
hold slack at FF from 3.8 to 7.5 ps in the ECO's session, since loads on
those paths fell.

Leakage in mW and the cells by flavour (the Vt-mix count, without fill,
taps and SRAMs) are given below for the closed layout and the ECO, as the
ECO's report gives them. The SRAMs' leakage comes from their typical views
at both corners and is an estimate.

====== ======= ======== ======= ======= ================ ============== ==============
Corner Layout  Cells    SRAMs   Total   RVT              LVT            SLVT
====== ======= ======== ======= ======= ================ ============== ==============
TT     closed  0.2709   0.9023  1.1732  114,403 (74.7%)  22,332 (14.6%) 16,451 (10.7%)
TT     ECO     0.1434   0.9023  1.0457  129,444 (84.5%)  20,746 (13.5%) 2,996 (2.0%)
SS     closed  1.9146   0.9023  2.8169  114,403 (74.7%)  22,332 (14.6%) 16,451 (10.7%)
SS     ECO     1.1503   0.9023  2.0526  129,444 (84.5%)  20,746 (13.5%) 2,996 (2.0%)
====== ======= ======== ======= ======= ================ ============== ==============

The cells' leakage falls by 47% at TT and 40% at SS. Of the 0.143 mW that
remain at TT, 0.081 mW are the 1,901 SLVT clock gates, which keep their
flavour with the rest of the clock trees. ``make vt-mix
VT_DESIGN=build/eco/6_final.odb VT_RECOVERY=1`` passed with the RVT floor
(SLVT 2.0%, RVT 84.5%), as it did on the closed layout (10.7%, 74.7%).

The clock trees are unchanged in the report: latency at SS 378.0 ps on
``clk`` (closed 378.1 ps) with 27.9 ps of skew (28.0 ps), and at FF 234.1
ps with 23.5 ps, as closed.

5 Trial sign-off
================

The checks that ended are given below::

  signoff 1.6d: spr_eco (block, asap7)
  PASS  frozen       23 of 23 items passed, 397 s
  PASS  electrical   13 of 13 items passed, 1152 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        42 of 42 items passed, 1156 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only

The frozen check held ports, pins, outline, placement, clock tree and logic
to the closed DEF, and the wires and vias of M1 to M9. The worst slacks of
sign-off are given below, in ps, against run 13 on the closed layout.

====== ======== ============== ============== ============== ==============
Mode   Corner   Setup, closed  Setup, ECO     Hold, closed   Hold, ECO
====== ======== ============== ============== ============== ==============
func   SS       +11.3          +12.9          +22.7          +26.8
func   TT       +155.6         +128.5         +13.3          +16.9
func   FF       +204.5         +187.8         +5.2           +7.9
shift  SS       +4,624         +4,624         +22.7          +26.8
shift  TT       +4,755         +4,755         +13.3          +16.9
shift  FF       +4,821         +4,821         +5.2           +7.9
====== ======== ============== ============== ============== ==============

At SS, 7 endpoints lie under 20 ps of setup slack at sign-off (1 closed),
the lowest of those that the ECO moved at 14.8 ps. No hold endpoint in
either mode at any corner is below the lower of 10 ps and its closed
slack.

The clocks check had run 11 minutes when it was stopped, together with the
run, because a whole sign-off run of another checkout had started beside it
and memory and swap were nearly full. The clocks and power checks were not
run, so the power figure of the goal is the ECO report's, not sign-off's.

6 Checks seen to fail
=====================

Each check of the ECO script was run once on a bad input:

- The DEF comparison, given a copy of the ECO's DEF with one M4 wire end
  moved by 72 units, found 1 line that differs in more than a flavour.
- The comparison of masters found ``NAND2x1p5_ASAP7_75t_L`` and
  ``NAND2x2_ASAP7_75t_R``, and ``AND2x2`` and ``OR2x2``, not alike.
- A copy of the script that swapped the worst setup path's six cells to
  RVT after the rounds stopped with ``flow check: 35 endpoints under their
  setup floor, such as
  g_engine[0].u_engine.u_vfilter.sum_q[2][7]$_DFFE_PP_/D``.
- A copy that set a transition limit of 20 ps on the design stopped with
  ``flow check: slew or capacitance limits fail on _143337_/A ...``.

7 Open
======

The clocks, power and whole sign-off of ``spr_eco`` are not run, nor are
DRC and LVS of the ECO's GDS. The sign-off command keeps one
``runs/signoff.csv`` with a column for the configuration's name, and
``--record`` rewrites only the rows of that name, so ``spr_eco`` needs one
recorded run before its record check can pass. The trial ran on the closed
layout before the fence and hold margin fixes, and is to be repeated on
the new one.
