.. ===========================================================================
.. signoff.rst  whole sign-off run of the second power grid
.. ===========================================================================

=================================
Whole sign-off of spr (run 13)
=================================

1 Run
=====

The sign-off command ran every check on the layout that the flow of
commit 2815f73 builds from the RTL of 7e8f1b8 (run 12), in both modes and
at the SS, TT and FF corners, with ``-j 6 --record``. Nothing else ran on
the machine beside it but short own scripts, and a 40 GB swap file stood
by; the run peaked at about 38 GB and took 2 hours 35 minutes. Its figures
are in ``runs/signoff.csv``.

The verdict and the checks are given below::

  SIGNOFF PASS spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  size         2 of 2      PASS  slack       42 of 42
  PASS  structure    7 of 7      PASS  corners     11 of 11
  PASS  design      14 of 14     PASS  lvs          7 of 7
  PASS  placement    4 of 4      PASS  macros      11 of 11
  PASS  grid         7 of 7      PASS  power        4 of 4
  PASS  crossings    4 of 4      PASS  rtl          7 of 7
  PASS  bench       15 of 15     PASS  gatesim     22 of 22
  PASS  equiv        6 of 6      PASS  drc          3 of 3
  PASS  coverage     3 of 3      PASS  mutants      2 of 2
  PASS  electrical  13 of 13     PASS  exceptions   3 of 3
  PASS  parasitics   3 of 3      PASS  constrained 19 of 19
  PASS  clocks      16 of 16     PASS  sdc         21 of 21
  PASS  ir           2 of 2      PASS  routing      5 of 5
  PASS  lock         2 of 2      PASS  goals        1 of 1

2 Figures
=========

The worst slacks of each mode and corner are given below, in ps.

====== ======== ========= ==========
Mode   Corner   Setup     Hold
====== ======== ========= ==========
func   SS       +11.3     +22.7
func   TT       +155.6    +13.3
func   FF       +204.5    +5.2
shift  SS       +4,624    +22.7
shift  TT       +4,755    +13.3
shift  FF       +4,821    +5.2
====== ======== ========= ==========

The worst setup path runs inside engine 0, from the vertical sequencer's
``output_mirror[2]`` to ``u_vfilter.sum_q[2][7]``. The worst hold path
runs from the port ``ref_rsp_data[54]`` to ``u_fetch.pending_data_q[438]``
at the fast corner.

The other main figures of the run are listed below.

================================ ==========================================
Figure                           Value
================================ ==========================================
Cells                            134,334 synthesized, 153,186 placed
Areas                            26,286 um2 cells, 9,129 um2 macros, 55.9%
Power at TT on the workload      142.2 mW (leakage 1.2 mW, clock 32.5 mW)
Static drop                      VDD 1.52% (10.6 mV), VSS 1.45% (10.2 mV)
Clock skew, port skew            42.9 ps, 14.3 ps
Coverage                         99.3% of lines, 98.9% of branches
Mutants caught                   26 of 30, and 17 of 20 in control logic
DRC                              0 markers in non-stock rules, 139 windows
Router violations                0
================================ ==========================================

3 Notes of the command
======================

The notes that qualify a pass are given here. The RTL proof compares only
with ``scan_en`` at 0 and leaves the scan outputs out, and 376 of its
109,481 compare points, all in the engines' decision registers, rest on
20,000 random cycles instead of a proof. Paths that touch the SRAMs use
their typical-only timing views, so those slacks are estimates. Power and
drop take the SRAMs' power from Liberty and the full-access figures of the
requirements, and glitch power is left out. DRC ran on 139 of the die's
693 windows; 62,566 markers in 16 rules that stock blocks also break were
not judged. The seven surviving mutants are explained in
``mutants.rst``.

4 Own scripts
=============

The project's own scripts ran on the same layout: the scan shift through
all 16 chains (2,246 or 2,247 flops each) passed, the four-state reset run
passed, SLVT is 10.7% of the cells, the port registers lie within 13.9 ps
of the clock's mean, and the floorplan check found no fault.
