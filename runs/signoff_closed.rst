.. ===========================================================================
.. signoff_closed.rst  whole sign-off run of the closed layout
.. ===========================================================================

======================================
Whole sign-off of spr, closed (run 15)
======================================

1 Run
=====

``make signoff`` ran in a clean clone of commit 7b72daa with an empty
build folder: synthesis, the flow to GDS, the sign-off command on
``signoff/spr.toml`` with ``-j 6 --record``, and the own scripts. Nothing
else ran on the machine during the run. The layout is byte for byte the
one of run 14 (the same DEF). The command took 2 hours 48 minutes and
peaked at 38.9 GB, with 4 to 7 GB in swap while the RTL proof ran. Its
figures are in ``runs/signoff.csv``.

An earlier start of the same run was stopped by the command at once,
because ``--release`` and ``--record`` cannot be given together, and a
second start was lost when the disk filled with old build folders and the
session's shell was restarted. Neither judged anything.

The verdict and the checks are given below::

  SIGNOFF PASS spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  lock         2 of 2      PASS  slack       42 of 42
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
  PASS  routing      5 of 5      PASS  goals        2 of 2

2 Figures
=========

The worst slacks of each mode and corner are given below, in ps.

====== ======== ========= ==========
Mode   Corner   Setup     Hold
====== ======== ========= ==========
func   SS       +9.6      +33.6
func   TT       +137.4    +18.1
func   FF       +197.8    +6.2
shift  SS       +4,675    +33.6
shift  TT       +4,791    +18.1
shift  FF       +4,849    +9.3
====== ======== ========= ==========

The worst setup path runs inside engine 1, from
``u_row_issue.filter_half[4]`` to ``u_hfilter.sum_q[4][6]``. The worst
hold path runs from the chain 15 lockup latch ``scan_lockup_15``, on
``axi_clk``, to the scan input of ``u_passthru.stage_west_q[152]``, on
``clk``, at the fast corner. It carries 28 ps of uncertainty, the hold
uncertainty and the 20 ps port skew between the clocks.

The other main figures of the run are listed below.

================================ ==========================================
Figure                           Value
================================ ==========================================
Cells                            134,334 synthesized, 158,530 placed
Areas                            26,503 um2 cells, 9,129 um2 macros, 56.3%
Die                              321.462 x 201.690 um, 64,836 um2
Power at TT on the workload      139.8 mW (leakage 1.10 mW, clock 30.2 mW,
                                 SRAMs 43.2 mW)
Static drop                      VDD 1.51% (10.6 mV), VSS 1.45% (10.1 mV)
Clock skew, port skew            33.7 ps, 14.7 ps
Coverage                         99.3% of lines, 98.9% of branches
Mutants caught                   26 of 30, and 17 of 20 in control logic
DRC                              0 markers in non-stock rules, 139 windows
Router violations                0
Throughput goal                  4,515 cycles per CTU at 4 engines
================================ ==========================================

3 Notes of the command
======================

The RTL proof compares only with ``scan_en`` at 0 and leaves the scan
outputs out, and 377 of its 109,481 compare points, all in the engines'
decision registers, rest on 20,000 random cycles instead of a proof.
Paths that touch the SRAMs use their typical-only timing views, so those
slacks are estimates. Power and drop take the SRAMs' power from Liberty
and the full-access figures of the requirements, and glitch power is left
out. DRC ran on 139 of the die's 693 windows; 63,252 markers in 13 rules
that stock blocks also break were not judged. The seven mutants that
survive (8, 10, 13 and 27 of all, 91, 100 and 105 of the control logic)
are the seven explained in ``mutants.rst``.

4 Own scripts
=============

``make signoff`` ran the own scripts on the same layout after the command.
The scan shift through all 16 chains (2,246 or 2,247 flops each, 6,749
shifts) passed, and so did the four-state reset run (207 ``clk`` edges).
The Vt mix is 75.6% RVT, 18.7% LVT and 5.7% SLVT of 158,530 cells. The
clock report found ``axi_clk`` within 0.8, 3.7 and 5.6 ps of ``clk`` at SS,
TT and FF and every port register group near its clock's mean. The
floorplan check found no fault.

The target printed "not signed off" after the pass, because it compared
the whole verdict line with ``SIGNOFF PASS`` while the line now carries the
configuration's name. The comparison was mended in commit adc0018; the
verdict and every script passed.

5 Not judged
============

No ``--release`` run was made in this run; the release run on this
layout is run 19 (``signoff_release.rst``). Antennas are not judged,
since the kit has no antenna rules, and the macros' insides are black boxes
to DRC and LVS. The DRC windows not drawn in this run were not checked.
