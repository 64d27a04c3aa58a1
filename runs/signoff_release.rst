.. ===========================================================================
.. signoff_release.rst  release runs of the sign-off command on both databases
.. ===========================================================================

==========================================================
Release sign-off of spr, ECO and closed (runs 17 to 19)
==========================================================

1 Figures of the ECO configuration (run 17)
===========================================

A release run cannot record figures, and ``runs/signoff.csv`` held none of
``signoff/spr_eco.toml``. The sign-off command therefore ran first with
``--record`` and ``--only`` for the checks that give the sixteen main
figures: lock, bench, size, placement, routing, power, slack, constrained,
exceptions and goals, with ``-j 8``, in the clone of run 15 on the ECO
database of run 16. Every one of those checks passed, in 59 minutes, and
the figures were committed (commit 7b577bb)::

  SIGNOFF PARTIAL spr_eco (not signed off): 10 passed; not applicable: record; not run: design,
  coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna,
  ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, faults

2 ECO database, release run (run 18)
====================================

``make signoff-eco SIGNOFF_FLAGS="-j 8 --release"`` ran in the same clone,
updated to commit 7b577bb, whose flow and ECO sources are those of runs 15
and 16, so that make rebuilt nothing: the sign-off command's whole run on
``signoff/spr_eco.toml`` with its release bars, then the own scripts on
the ECO database. Nothing else ran on the machine. The command took 2
hours 26 minutes and the own scripts 2 more. Memory in use reached 48 GB
with up to 17 GB in swap in the first ten minutes, while the RTL proof,
the gate-level bench and the six timing runs overlapped; the largest
process held 40 GB. The run's report states ``release: true``.

The verdict and the checks are given below::

  SIGNOFF PASS spr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  lock         1 of 1      PASS  slack       42 of 42
  PASS  size         2 of 2      PASS  corners     11 of 11
  PASS  design      14 of 14     PASS  lvs          7 of 7
  PASS  structure    7 of 7      PASS  macros      11 of 11
  PASS  placement    4 of 4      PASS  power        4 of 4
  PASS  grid         7 of 7      PASS  ir           2 of 2
  PASS  crossings    4 of 4      PASS  rtl          7 of 7
  PASS  bench       15 of 15     PASS  gatesim     22 of 22
  PASS  coverage     3 of 3      PASS  drc          3 of 3
  PASS  equiv        6 of 6      PASS  mutants      2 of 2
  PASS  electrical  13 of 13     PASS  exceptions   3 of 3
  PASS  parasitics   3 of 3      PASS  constrained 19 of 19
  PASS  clocks      16 of 16     PASS  sdc         21 of 21
  PASS  routing      5 of 5      PASS  goals        3 of 3
  PASS  frozen      23 of 23     PASS  record      18 of 18

The frozen check found 0 changes in ports, pins, outline, placement, clock
tree and logic and on every layer from M1 to M9, and counted 13,462 cells
resized, none added, removed or moved and no net rerouted. The record
check found every one of the sixteen figures within its band of run 17.
The goals passed: leakage at TT 1.0635 mW (at most 1.07), die area
64,836 um2 (at most 64,836), cycles per CTU times engines 18,060 (at most
20,000).

The make target's last line::

  signoff spr_eco: SIGNOFF PASS spr_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults, own scripts passed, signed off

The own scripts on the ECO database printed::

  scan-shift: SCAN PASS 16 chains, 6749 shifts
  reset-known: KNOWN PASS 207 clk edges checked
  vt mix: passed with the RVT floor
  clock report: clocks balanced and port registers near the mean at the slow corner
  clock report: clocks balanced and port registers near the mean at the typical corner
  clock report: clocks balanced and port registers near the mean at the fast corner
  floorplan check: passed (0 faults)

The worst slacks of each mode and corner are given below, in ps, against
those of the closed database in run 15.

====== ======== ================ ================
Mode   Corner   Setup, closed    Setup, ECO
                / ECO            hold closed / ECO
====== ======== ================ ================
func   SS       +9.6 / +10.2     +33.6 / +32.2
func   TT       +137.4 / +135.7  +18.1 / +17.6
func   FF       +197.8 / +190.6  +6.2 / +6.2
shift  SS       +4,675 / +4,675  +33.6 / +32.2
shift  TT       +4,791 / +4,791  +18.1 / +17.6
shift  FF       +4,849 / +4,849  +9.3 / +8.6
====== ======== ================ ================

The worst setup and hold paths are those of run 15: inside engine 1 from
``u_row_issue.filter_half[4]`` to ``u_hfilter.sum_q[4][6]`` at SS, and
from the chain 15 lockup latch on ``axi_clk`` to the scan input of
``u_passthru.stage_west_q[152]`` at FF. From the timer's endpoint table of
``func`` at FF, the worst hold of a path within ``clk`` is +14.6 ps (into
``u_fetch.pending_data_q[4]``), as on the closed database; 120 endpoints
are under 15 ps and 6 under 10 ps, all six starting at a port, in
``axi_clk`` or at the lockup latch. The ECO took the shift-mode port path
from ``ref_rsp_data[100]`` from +9.3 to +8.6 ps (``eco_leakage.rst``,
section 3).

The other figures are listed below; where the closed database differs,
its run 15 figure is given.

================================ ==========================================
Figure                           ECO (closed, run 15)
================================ ==========================================
Cells                            134,334 synthesized, 158,530 placed
Power at TT on the workload      139.4 mW (139.8), leakage 1.064 mW
                                 (1.103), clock 30.2 mW, SRAMs 43.2 mW
Static drop                      VDD 1.51% (10.6 mV), VSS 1.45% (10.1 mV)
Clock skew, port skew            33.7 ps, 14.7 ps
Clock latency, slew              369.0 ps, 36.2 ps
Coverage                         99.3% of lines, 98.9% of branches
Mutants caught                   26 of 30, and 17 of 20 in control logic
DRC                              0 non-stock markers
================================ ==========================================

3 Closed database, release run (run 19)
=======================================

``make signoff-closed SIGNOFF_FLAGS="-j 8 --release"`` ran next in the same
clone at commit 7b577bb, whose flow is that of run 15, so that make
rebuilt nothing: the whole run of the sign-off command on
``signoff/spr.toml`` with its release bars, then the own scripts on the
closed database. Nothing else ran on the machine. The make target took 2
hours 20 minutes, memory in use reached 48 GB with up to 15 GB in swap,
and the largest process held 38 GB. The run's report states
``release: true``. The verdict and the make target's last line::

  SIGNOFF PASS spr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff spr: SIGNOFF PASS spr: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, own scripts passed, signed off

Every check that passed in run 15 passed again, and the record check found
all sixteen figures within their bands of run 15; the figures are those of
run 15 to the last digit (setup +9.6 ps at SS, hold +6.2 ps at FF, power
139.8 mW, leakage 1.103 mW, drop 1.51%). From the timer's endpoint table
of ``func`` at FF, 99 hold endpoints are under 15 ps and 6 under 10 ps, and
the worst within ``clk`` is +14.6 ps, the same path as on the ECO
database. The own scripts printed::

  scan-shift: SCAN PASS 16 chains, 6749 shifts
  reset-known: KNOWN PASS 207 clk edges checked
  vt mix: passed
  clock report: clocks balanced and port registers near the mean at the slow corner
  clock report: clocks balanced and port registers near the mean at the typical corner
  clock report: clocks balanced and port registers near the mean at the fast corner
  floorplan check: passed (0 faults)

4 Not judged
============

Antennas are not judged, since the kit has no antenna rules, and the
macros' insides are black boxes to DRC and LVS. The project lists no fault
of its own for the command. The view check's fault run (``make
handoff-fault``) is the project's own and did not run in these runs.
