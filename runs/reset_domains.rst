.. ===========================================================================
.. reset_domains.rst  reset mend between the clock domains (runs 49 to 58)
.. ===========================================================================

=====================================================
Reset mend between the clock domains (runs 49 to 58)
=====================================================

1 Cause and fix
===============

Each reset enters a synchronizer that asserts asynchronously. Its output
was also the synchronous reset of registers whose values the other clock
domain samples: LAMBDA, PIC_WIDTH and the RANGE_ERR clear on ``axi_clk``,
and RANGE_ERR and the two counters on ``clk``, whose read values were
gated by the same output. The fall of a reset can arrive inside the setup
window of an edge at some of these flops and outside it at others, so a
register could take the reset value in some bits and keep the rest for one
cycle. A first unit accepted in that cycle would refine its whole picture
with a width such as 504 or 352, and a read could return a count with only
some bits cleared. A zero-delay simulation cannot show this, and the
constraints bound each reset only to one period from its port.

Each synchronizer now also gives a copy of its output registered on its
own clock. The registers above reset from the copy, and the read values
are gated by it, so they change on reset only at an edge of their own
clock and with all bits together. BUSY is read from a register without
reset that follows the count of units in flight. The valid and ready
gating stays on the asynchronous output (commit e3c9682).

A review of that change showed a second case. A write whose handshake
came at the first ``axi_clk`` edge after the fall of ``axi_rst_n`` was
dropped at the port, since the readies are gated, but written inside the
block, and it stood until the copy reset the registers an edge later.
LAMBDA and PIC_WIDTH now take a write at the edge after its handshake,
through one flop that the AXI reset clears; the one-bit RANGE_ERR clear
sees the reset directly (commit 712c262). Interface 3.1, 4, 5.1 and 5.2
give the new edges, and the review table holds the three findings (R24 to
R26).

2 Tests
=======

``make reset-domain`` runs the reset and AXI runs of the top testbench in
the four-state simulator beside a check that reads inside the block. The
check fails when a registered reset or a read value changes between edges
of its own clock, when a value changes on reset at another edge than the
interface states, or when a result, range event or register write meets a
registered reset that is still low. On the RTL of commit e165b77, before
the mend, both reset runs failed, among others with::

  ERROR domain: status_rst_n changed at 186866 ps, 620 ps after the last clk rising edge
  ERROR domain: status_value changed at 186866 ps, 620 ps after the last clk rising edge
  ERROR domain: settings_rst_n changed at 9923793 ps, 330 ps after the last axi_clk rising edge
  BENCH FAIL 18 errors

These lines come from the check's first form, inside the top testbench.
The check was then moved into its own bench, because the sign-off command
runs the top testbench on the netlists, where the block has no inner
names. On the RTL of commit e3c9682 with one net added for the new flag,
the moved check caught the write cut off by the reset::

  ERROR domain: LAMBDA 00020000 PIC_WIDTH 6 changed to 00020000 86 before axi_clk edge 2 after the fall of axi_rst_n at 23125113 ps

Each of its assertions was also seen to fail on one mutant of the RTL, in
a copy outside the project. On the mended RTL::

  test=resets,seed=1     BENCH PASS, DOMAIN PASS 7 resets, 180 changes, 40660 edge checks, 103 reset edge checks
  test=resets,seed=2     BENCH PASS, DOMAIN PASS 7 resets, 177 changes, 39495 edge checks, 119 reset edge checks
  test=axi               BENCH PASS, DOMAIN PASS 2 resets, 114 changes, 20765 edge checks, 13 reset edge checks

What the tests leave out: a fall inside the setup window, which a
zero-delay simulation cannot make, so only the earlier of the two edges
that the interface allows is exercised; a STATUS write or a read cut off
by a reset; a second fall of a reset within one check's window.

3 Layout (runs 49, 52 and 56)
=============================

The mended RTL was laid out once by the flow of release 1.1, unchanged
but for comments in the constraints (run 49). Synthesis gives 133,725
cells against 134,334, and 24,213 um2 after the scan swap against
24,273 um2. The floorplan sizes the core from that area by its rule of
53% starting utilization, so the outline moved with the netlist: the core
is 318.87 x 199.26 um and the die 321.030 x 201.420 um (64,661.9 um2),
against 319.3 x 199.5 um and 321.462 x 201.690 um (64,835.7 um2) before
the mend. The pins keep their edges and order, and the macros their row.

The flow's report of the routed layout (``6_final_report.txt``)::

  setup slow clk      WNS      5.7 ps  TNS        0.0 ps
  setup slow axi_clk  WNS    265.3 ps  TNS        0.0 ps
  hold  fast clk      WNS     16.3 ps  TNS        0.0 ps
  hold  fast axi_clk  WNS     18.8 ps  TNS        0.0 ps
  limits: no slew or capacitance violation
  tree  clk      sinks  35826  depth 8 to 11 cells
  latency slow clk      mean  338.3 ps  registers  324.8 to  351.7 ps  skew  26.9 ps  SRAMs  343.5 to  352.8 ps
  latency slow axi_clk  mean  340.4 ps  registers  339.3 to  342.3 ps  skew   3.0 ps

The routed layout has 148,906 cells and 25,715 um2 of standard cells
(149,268 and 25,686.7 um2 before the mend, run 38), with no overflow and
no router marker. Repair left more fast cells: 8,284 SLVT (5.6%) and
25,410 LVT against 7,373 and 26,597. Run 52 rebuilt the layout and the
ECO from commit 3d344a7 in a clean build folder at eight threads, and run
56 again on a new machine; both gave the same report and a DEF equal
byte for byte (MD5 ``7fc7fe88e3409022af9771028f4e5203``).

The ECO on this layout (``make eco``) found 27,983 cells that may swap,
kept 5,711 clock and held cells, and swapped 10,195 cells: leakage at TT
by the flow's count went from 1.107 to 1.074 mW, and at SS from 2.399 to
2.196 mW.

4 ECO database (runs 50, 53, 57 and 58)
=======================================

Run 50 is ``make signoff-eco`` from a clean clone, whose flow and ECO
rebuilt this layout. Its whole run of the sign-off command passed 28
checks, among them slack (setup +14.3 ps, hold +14.1 ps), the RTL proof,
the bench, DRC, LVS, drop and frozen, and ended in FAIL on the goals
alone: power 138.76 mW against the release's goal of 136.7 mW, leakage
1.0673 mW against 1.038 mW, and cell area 25,714.9 um2 against 25,440
um2. The run took 197 minutes, with a memory peak of 73.0 GiB. Its log
and recorded figures were lost with the machine before they were
committed; the figures above were read from its report before that. The
three misses are now listed in ``tb/pending``.

Run 57 is the sign-off command with ``--record`` on the ECO database of
run 56, for the checks that give its main figures and for the gate-level
runs of the top testbench of commit 6858a92, whose reset runs changed
with the mend and which run 50 had not yet run. It ran at four jobs
beside run 55 for 58 minutes. Size, placement, bench, frozen,
electrical, slack, power, routing and gatesim passed with the figures of
run 50, and the goals are open as listed::

  PASS  gatesim      22 of 22 items passed, 3486 s
  OPEN  goals        2 of 5 items passed, 0 s
  figures: bench_ctu_cycles=4515 bench_engines=4 synth_cells=1.3372e+05 die_area_um2=64662 core_area_um2=63538
    cell_area_um2=25715 wire_length_um=1.1925e+06 power_mw=138.76 period_ns=0.889 setup_slack_ns=0.014301
    hold_slack_ns=0.014053 ctu_cycles_x_engines=18060
  SIGNOFF PARTIAL spr_eco (not signed off): 9 passed; open: goals; ...

Its twelve figures replace the ECO database's rows of ``signoff.csv``.

Run 58 is ``make signoff-eco`` in the clone of run 55, pulled to commit
d808922, whose changes since 3d344a7 are records and the reasons of the
pending list. The ECO rebuilt the database of run 56 byte for byte (MD5
of its DEF ``83d9beade0a7a6a97af2ae9e72465271``), and the sign-off
command ran on it for 128 minutes at eight jobs with ``--record``; CI ran
beside its last 20 minutes. The verdict::

  SIGNOFF OPEN spr_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
  rebuilt, levels, faults, record
  OPEN  goals        2 of 5 items passed, 0 s
          fail leakage_power_mw: 1.0673 (at most 1.038) [open: ...]
          fail cell_area_um2: 25715 (at most 25440) [open: ...]
          fail power_mw: 138.76 (at most 136.7) [open: ...]

Every check passed but the three listed goals, among them the bench,
coverage, mutants and gate-level runs with the present testbench, the
RTL proof, equivalence, DRC, LVS, drop, frozen and the four audit checks,
with the figures of run 50 (setup +14.3 ps, hold +14.1 ps, 138.76 mW).
The own scripts passed: scan shift through the closed chains on the ECO
netlist, reset-known, the reset-domain runs, the Vt mix with the RVT
floor (82.6% RVT), the clock report and the floorplan check. The run
recorded the timed endpoints (154,296), the last of the ECO database's
rows of ``signoff.csv`` that run 57 had left at run 48's figure. The
memory sampler saw 78.2 GiB of memory and swap in use at most, at 112
minutes, when CI shared the machine; the command's own process held up to
37.6 GiB, 20 minutes in.

Run 53 is the sign-off command's power check alone on the ECO database of
run 52, to find where the power went. Against the ECO database before the
mend (run 36, 136.65 mW), by the command's groups:

====================== ============ ============
Group (mW at TT)       Run 36       Run 53
====================== ============ ============
Clock network          28.99        31.01
Sequential             38.93        39.06
Combinational          25.49        25.43
SRAMs                  43.25        43.26
Total                  136.65       138.76
====================== ============ ============

The whole rise of 2.1 mW is the clock network. ``make area-breakdown``
on run 53's power by instance counts 1,601 clock tree buffers (371.6 um2,
18.56 mW) against 1,406 in run 38 and 1,341 in release 1.0 (16.90 mW).
The flow and its constraints did not change, so the larger tree is the
tree builder's answer to the placement of the new netlist. The clock
gates, 4,073 of them, take 12.19 mW and 0.105 mW of leakage, 64% of the
standard cells' 0.165 mW; 2,730 of them are SLVT and 1,328 LVT. The ECO
keeps every clock cell as it is, since the sign-off configuration of the
ECO database freezes the clock tree, so the clock gates are the
leakage that it leaves. No recovery was tried on this layout.

5 Closed database (runs 51, 54 and 55)
======================================

Run 51, a partial recording run of the closed database (setup +14.0 ps,
hold +13.8 ps, power 139.16 mW), and run 54, its whole run from a clean
clone of commit 3d344a7, were both ended by stops of the machine before
their records were committed; run 54 had passed 11 checks, among them the
bench, coverage, equivalence and LVS. Neither is a sign-off.

Run 55 is ``make signoff-closed`` from a clean clone of commit 3d344a7
with an empty build folder, on a new machine of 15 cores, 47.2 GiB of
memory and a 40 GiB swap file. The flow rebuilt the layout in 4 minutes,
with the DEF of run 49 byte for byte. The sign-off command ran on the
closed database, configuration ``spr-routed``, for 88 minutes at eight
jobs with ``--record``; run 57 shared the machine from
its 12th to its 70th minute. The verdict::

  SIGNOFF OPEN spr-routed (not signed off): 27 passed; open: goals; not applicable: frozen,
  antenna, rebuilt, levels, faults, record
  OPEN  goals        2 of 3 items passed, 0 s
          fail cell_area_um2: 25715 (at most 25440) [open: ...]

Every check passed but the area goal, which ``tb/pending`` lists: among
them the bench, coverage and mutants with the testbench of commit
6858a92, the gate-level runs on both netlists, the RTL proof,
equivalence, DRC, LVS, drop, and the four checks of the timer's audit,
which passed at 4,444 s within the longer time-out. The own scripts
passed: scan shift on 16 chains, reset-known, the reset-domain runs, the
Vt mix, the clock report and the floorplan check. The main figures,
against the closed database before the mend (run 46):

================================ ================ ================
Figure                           Run 46           Run 55
================================ ================ ================
Setup, ``func`` at SS            +15.2 ps         +14.0 ps
Hold, ``func`` at FF             +12.5 ps         +13.8 ps
Power at TT on the workload      137.0 mW         139.2 mW
Clock network                    29.0 mW          31.0 mW
Leakage at TT                    1.066 mW         1.103 mW
Drop, VDD / VSS                  1.51 / 1.45%     1.55 / 1.54%
Cell area                        25,686.7 um2     25,714.9 um2
Die area                         64,835.7 um2     64,661.9 um2
``axi_clk`` against ``clk``      not read         +2.1, -0.6, -2.3 ps at SS, TT, FF
================================ ================ ================

The worst setup path runs inside the decision stage of engine 2, and the
worst hold paths run from the reference response port into the fetch
unit's pending data. The figures are recorded in
``signoff.csv``. The memory sampler saw 72.4 GiB of memory and swap in
use at most, 22 minutes in, while run 57 also ran; the command's own
process held up to 30.2 GiB.

6 What was not run
==================

- The reset-domain check runs on the RTL only, since it reads names
  inside the block; on the netlists, the reset runs of the top testbench
  ran at the ports in the gate-level runs of runs 55, 57 and 58.
- The later of the two edges that the interface allows for a fall inside
  the setup window, and metastability of the copy flops, which a
  zero-delay simulation cannot make. Each copy flop samples its
  synchronizer's output, which falls asynchronously, so it can itself go
  metastable; it has one period of its clock to resolve before the
  registers it resets sample it. No failure rate was computed for it.
- A layout that holds release 1.0's outline with the mended netlist.
