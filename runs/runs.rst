.. ===========================================================================
.. runs.rst  table of the layout runs of spr
.. ===========================================================================

==============
Runs of spr
==============

1 Table
=======

Each run of the flow that decided something is listed below, with its
record. WNS and TNS are setup slack on ``clk`` in ``func`` at the slow
corner, on placement parasitics up to the clock trees and on extracted
ones once routed, with ideal clocks up to placement and propagated ones
behind the tree. Hold is repaired from the clock tree on. It is given at
the slow corner up to run 6 and at the fast corner, where it is worse,
from run 7. The DRC column counts the router's markers. Area is that of
the standard cells and macros. Every figure rests on the typical-only SRAM
views and is an estimate.

=== ========================== =========== ========== ============ ====== ============ ===== ============ ==========================
Run Stage reached              Cells       WNS (ps)   TNS (ps)     Hold   Overflow     DRC   Area (um2)   Record
=== ========================== =========== ========== ============ ====== ============ ===== ============ ==========================
1   Synthesis                  147,806     -263 est.                                         32,036       ``synthesis_first.rst``
2   Global placement, repair   168,062     -124.2     -33,374             none               36,510       ``placement_first.rst``
3   Global placement, repair   158,613     -104.7     -8,667              none               35,580       ``placement_first.rst``
4   Global placement, repair   149,192     +20.0      0                   none               34,595       ``placement_met.rst``
5   CI, to global placement    149,330     +14.5      0                   none                            ``placement_met.rst``
6   Clock trees, repair        152,534     +14.7      0            +10.7                     35,420       ``cts_first.rst``
7   Routed, one corner         149,926     +15.3      0            -17.8  none         0     35,307       ``routed_first.rst``
8   Routed, two corners        152,103     +5.7       0            +4.8   none         0     35,384       ``routed_first.rst``
9   Whole sign-off (so-2)      151,790     +14.6      0            +9.5   none         0     35,384       ``signoff_first.rst``
10  Routed, committed flow     151,790     +4.3       0            +8.8   none         0     35,384       ``signoff_first.rst``
11  Gate-level runs of run 10  151,790                                                                    ``signoff_first.rst``
12  Routed, second grid        153,193     +6.3       0            +3.8   none         0     35,415       ``power_grid.rst``
13  Whole sign-off, PASS       153,186     +11.3      0            +5.2   none         0     35,415       ``signoff.rst``
14a Routed, hold margin 10     152,437     +4.8       0            +4.9   none         0     35,174       ``pass_through_regions.rst``
14  Routed, hold margin 18     158,530     +0.1       0            +11.3  none         0     35,632       ``pass_through_regions.rst``
15  Whole sign-off, PASS       158,530     +9.6       0            +6.2   none         0     35,632       ``signoff_closed.rst``
16  Leakage ECO, partial run   158,530     +10.2      0            +6.2   none         0     35,632       ``eco_leakage.rst``
17  ECO figures recorded       158,530     +10.2      0            +6.2   none         0     35,632       ``signoff_release.rst``
18  ECO release run, PASS      158,530     +10.2      0            +6.2   none         0     35,632       ``signoff_release.rst``
19  Closed release run, PASS   158,530     +9.6       0            +6.2   none         0     35,632       ``signoff_release.rst``
20  Sign-off, one job, stopped 158,530                                                                    ``signoff_memory.rst``
21  Whole sign-off, PASS       158,530     +9.6       0            +6.2   none         0     35,632       ``signoff_memory.rst``
22  ECO sign-off, PASS         158,530     +10.2      0            +6.2   none         0     35,632       ``signoff_memory.rst``
23  Closed release run, PASS   158,530     +9.6       0            +6.2   none         0     35,632       ``signoff_release_101.rst``
24  ECO release run, PASS      158,530     +10.2      0            +6.2   none         0     35,632       ``signoff_release_101.rst``
25  Routed, chains by gate     151,492     +12.2      0            +16.1  none         0     35,281       ``area_recovery.rst``
26  Routed, hold delay cells   149,520     +17.1      0            +16.4  none         0     35,059       ``area_recovery.rst``
27  Routed, few-cell repair    149,194     +5.4       0            +16.8  none         0     34,871       ``area_recovery.rst``
28  Clock trees, gates 10 um   150,791                                                       34,924       ``area_recovery.rst``
29  Clock trees, gates 25 um   148,796                                                       34,848       ``area_recovery.rst``
30  Routed, gate order         149,268     +4.0       0            +13.9  none         0     34,816       ``area_recovery.rst``
31  Routed, polarity, all      146,821     +5.8       0            +9.4   none         0     34,837       ``area_recovery.rst``
32  Routed, polarity, pairs    147,329     +3.4       0            +12.6  none         0     34,826       ``area_recovery.rst``
33  Clock trees, no TD buffers 148,684                                                       34,754       ``area_recovery.rst``
34  Routed, synthesis high     148,248     +6.5       0            +10.9  none         0     34,808       ``area_recovery.rst``
35  Routed, ECO, flow of 1.1   149,268     +4.0       0            +13.9  none         0     34,816       ``area_recovery.rst``
36  ECO partial run, power     149,268     +10.4      0            +12.5  none         0     34,816       ``area_recovery.rst``
37  ECO sign-off, cut off      149,268                                                       34,816       ``area_recovery.rst``
38  Routed, ECO, rebuilt       149,268     +4.0       0            +13.9  none         0     34,816       ``area_recovery.rst``
39  Clocks check of run 38     149,268                                                       34,816       ``area_recovery.rst``
40  Routed, tree slew aim 55   149,807     +2.3       0            +14.4  none         0     34,859       ``area_recovery.rst``
41  Routed, gates kept x1      157,264     +6.8       0            +12.3  none         0     36,010       ``area_recovery.rst``
42  Routed, scan_en groups 160 149,546     +2.3       0            +10.6                     34,859       ``area_recovery.rst``
43  Routed, scan hops at 12 ps 148,990     +3.8       0            +11.1  none         0     34,797       ``area_recovery.rst``
44  Routed, scan_en groups 48  149,598     -0.9       -0.9         +12.5  none         0     34,934       ``area_recovery.rst``
45  Hand-off views of 1.1      149,268     +4.0       0            +13.9  none         0     34,816       ``handoff.rst``
46  Whole sign-off, 4 errors   149,268     +15.2      0            +12.5  none         0     34,816       ``signoff_11.rst``
47  Audit checks again, PASS   149,268                                                       34,816       ``signoff_11.rst``
48  ECO partial run, record    149,268     +10.4      0            +12.5  none         0     34,816       ``signoff_11.rst``
49  Routed, reset mend         148,906     +5.7       0            +16.3  none         0     34,844       ``reset_domains.rst``
50  ECO sign-off, goals miss   148,906     +14.3      0            +14.1  none         0     34,844       ``reset_domains.rst``
51  Closed partial, cut off    148,906     +14.0      0            +13.8                     34,844       ``reset_domains.rst``
52  Routed, ECO, rebuilt       148,906     +5.7       0            +16.3  none         0     34,844       ``reset_domains.rst``
53  ECO power check            148,906                                                       34,844       ``reset_domains.rst``
54  Whole sign-off, cut off    148,906                                                       34,844       ``reset_domains.rst``
55  Whole sign-off, goals open 148,906     +14.0      0            +13.8  none         0     34,844       ``reset_domains.rst``
56  Hand-off views, mended     148,906     +5.7       0            +16.3  none         0     34,844       ``handoff.rst``
57  ECO partial run, record    148,906     +14.3      0            +14.1  none         0     34,844       ``reset_domains.rst``
58  ECO sign-off, goals open   148,906     +14.3      0            +14.1  none         0     34,844       ``reset_domains.rst``
59  Bench, result link fault                                                                              ``mutants.rst``
60  Whole sign-off, goals open 148,906     +14.0      0            +13.8  none         0     34,844       ``result_link.rst``
61  ECO partial, bench, gates  148,906                                                       34,844       ``result_link.rst``
=== ========================== =========== ========== ============ ====== ============ ===== ============ ==========================

Run 37, the whole sign-off run of the ECO database from a clean clone of
commit 28dd59a, was ended by a stop of the machine after at least 21
checks had passed; its log and verdict were lost with the machine, and it
is no sign-off. It must be run again.

Run 49 is the flow of release 1.1 on the RTL with the reset mend; its
WNS and hold are the flow's own at routing. Runs 52 and 56 rebuilt it
from a clean build folder with the same report and DEF. Runs 50 and 51
are sign-off runs of its ECO and closed databases, with the command's own
slack; the records of run 50 and the whole of run 51 were lost with the
machine (``reset_domains.rst``, sections 4 and 5). Run 53 is the
command's power check alone on the ECO database of run 52. Run 54, the
whole sign-off run of the closed database from a clean clone of commit
3d344a7, was ended by a stop of the machine after 11 checks had passed;
it is no sign-off. Run 55 is the same run again from the same commit on a
new machine: every check passed but the area goal, which is listed as
open, so it ended in ``SIGNOFF OPEN``, and the own scripts passed. Run
56 rebuilt the layout on a new machine for the hand-off views, and run 57
is a recording run of the sign-off command on its ECO database, beside
run 55. Run 58 is ``make signoff-eco`` in the clone of run 55, pulled to
commit d808922: the ECO rebuilt the database of run 56 byte for byte,
and the whole run ended in ``SIGNOFF OPEN`` on the three listed goals,
with the own scripts passing.

Run 59 is the testbench alone, with and without a fault in the result
link that no run had caught. Runs 60 and 61 are the sign-off command on
both databases, rebuilt byte for byte in a clean clone of commit
de95d72, with the testbench that catches it: the whole run of the closed
database ended in ``SIGNOFF OPEN`` on the area goal alone, and the bench
and gate-level runs of the ECO database passed.

The overflow and DRC of run 42 were not read before run 44, in the same
build folder, overwrote its router log.

Runs 3 and 4 are the same flow on the RTL as it stood later: 140,483
cells and 35,815 registers in run 3, and 134,035 cells and 35,923
registers in run 4. The placed netlist of run 4 is proved equal to the RTL
(``equivalence_first.rst``). Run 5 is ``.ci/run`` on a clean copy of the
tree with an empty home folder: the bench, synthesis (134,064 cells),
placement, the proof, the early sign-off and the floorplan check all
passed, in 9 minutes 42 seconds.

Run 7 is the earlier flow, which loaded the slow corner alone, on the
netlist of run 8 with the scan enable on the clock gates. Run 8 repairs
hold at both corners and balances the ``axi_clk`` tree to ``clk``.

Run 9 is the layout of ``build/flow`` made at 19:46 from the flow between
commits b4aa44a and 119d052, judged by a whole sign-off run (so-2) with
extracted parasitics; its WNS and hold are the sign-off command's, at the
slow and the fast corner. Run 10 is the same netlist and placement routed
again by the committed flow of 119d052; placement, structure and grid of the
sign-off command passed on it before that run was killed for lack of
memory (so-3). Both are recorded in ``signoff_first.rst``.

Run 11 is the sign-off command's gate-level check alone on the layout of
run 10, at eight cores: all 88 runs passed on both netlists in 28
minutes. Run 12 is the committed flow with the second power grid; its WNS
and hold are the flow's own at routing, and its static drop is the
sign-off command's (``power_grid.rst``). Run 13 is the whole
sign-off run on the layout of run 12; it passed every check, and its
figures are recorded in ``signoff.csv``.

Runs 14a and 14 place the pass-through stages in regions at their pin
groups that are removed before repair, in place of the fences of the
earlier runs; their WNS and hold are the flow's own at routing. Run 14a
repairs hold to 10 ps, as before, and was made only to separate the two
changes; run 14 is the committed flow with 18 ps. The sign-off timing of
run 14 (slack, electrical and clocks alone) read +9.6 ps setup at SS and
+6.2 ps hold at FF.

Run 15 is ``make signoff`` from a clean clone of commit 7b72daa, whose
flow rebuilt the layout of run 14 exactly. The whole run passed every
check, and so did the own scripts; its figures are recorded in
``signoff.csv``.

Run 16 is the leakage-recovery ECO on the closed database of run 15. Its
WNS and hold are the sign-off command's, from a partial run that left out
the checks of the sources, the RTL proof and the gate-level bench; the ECO
keeps every cell and wire in place, so area and routing are those of run
15.

Run 17 is the sign-off command with ``--record`` and ``--only`` for the
checks that give the main figures, on the ECO database, since a release
run cannot record. Run 18 is ``make signoff-eco`` with the command's
release bars on the same database: the whole run passed every check, and
so did the own scripts. Run 19 is ``make signoff-closed`` with the release
bars on the closed database of run 15, with the same outcome and the
figures of run 15.

Run 20 is the sign-off command at one job, with no swap, on the closed
database rebuilt from commit 16c82ae. It was stopped after 1 hour 50
minutes with nine checks passed, to measure its memory alone. Run 21 is
``make signoff-closed`` from a clean clone of commit 70454d4 at eight
jobs with 40 GiB of swap, whose flow rebuilt the DEF of run 20 byte for
byte. It passed every check with the figures of run 15, and so did the own
scripts.
Run 22 is ``make signoff-eco`` in the same clone, whose ECO rebuilt the
database of run 16. It passed every check with the figures of runs 17
and 18, and so did the own scripts.

Runs 23 and 24 are one ``make signoff-release`` from a clean clone of
commit 58507b5: the flow rebuilt both databases, and the whole run of the
sign-off command with its release bars passed on each, with every figure
of runs 15 and 18 and every own script passing. They are the release runs
of release 1.0.1.

Runs 25 to 35 are the trials of the area and power recovery of release
1.1, each a flow build of the closed database from the netlist of release
1.0; their setup and hold are the flow's own figures, and the trials that
stopped at the clock trees have none. Run 35 is the flow of release 1.1,
with the leakage ECO on it. Run 36 is the sign-off command's power, slack,
electrical and goals checks on run 35's ECO database, whose setup and
hold are the command's own.

2 CI runs
=========

The timed runs of ``.ci/run`` are listed below. Each ran on a clean clone
of the tree, with an empty home folder, and passed.

=============== ============================================ ========================== ===========
Tree            Steps                                        Order                      Time
=============== ============================================ ========================== ===========
Run 5           Bench sign-off, flow to global placement,    One after another          9 min 42 s
                proof, early sign-off, floorplan check
Commit 4fb9021  Sign-off of lock, design, coverage and       Two lanes of four threads  18 min 0 s
                mutants beside the flow to global
                placement, then the early sign-off, bench,
                placement and goals on the placed layout,
                proof, floorplan check
Commit a956ff3  The same steps, on the flow with the          Two lanes of four threads  16 min 34 s
                pass-through regions at the pin groups
Commit d808922  The same steps, with the reset-domain runs    Two lanes of four threads  16 min 41 s
                after the floorplan check, on the RTL with
                the reset mend
Commit de95d72  The same steps, with the result link checks  Two lanes of four threads  16 min 30 s
                in the backpressure and lambdas runs
=============== ============================================ ========================== ===========

The run of 4fb9021 adds coverage and the die-area goal. Its lanes are set
by what each part took alone at four threads: 19 minutes 14 seconds for
the sign-off of the sources with the bench, 3 minutes 54 seconds for the
flow to placement, 1 minute 44 seconds for the proof and 12 minutes for
the early sign-off. In the CI run the mutants took 17.9 minutes and the
early sign-off 9.8. The goals run passed with the placed layout's die
area (its summary line, then the items of its report)::

  PASS  goals        2 of 2 items passed, 0 s
  ctu_cycles_x_engines 18060 (at most 20000)
  die_area_um2 64836 (at most 64836)

The run of d808922 shared the machine with the last 20 minutes of the
whole sign-off run 58. Its lock check was not applicable, since the
clean clone has no locked files beside it.

The run of de95d72 had the machine to itself. Its lock check was not
applicable for the same reason. Its mutants check left the same seven
survivors as section 1 of ``mutants.rst`` lists.

Other jobs shared the machine during these runs, so the times can vary by
a few minutes. The placed layout of that run holds 143,055 cells, with
setup at -37.0 ps WNS and -266.7 ps TNS on ``clk`` by the placement
estimate.
