.. ===========================================================================
.. eco_leakage.rst  leakage-recovery ECO on the closed layout of run 15
.. ===========================================================================

==============================================
Leakage recovery ECO of spr on run 15 (run 16)
==============================================

1 Run
=====

``make eco THREADS=8`` ran in the clone of run 15 on its closed layout,
with the ECO of commit a362796: threshold swaps by slack, as described in
``eco_leakage_trial.rst``, with a setup guard of 20 ps at SS and a hold
guard of 18 ps at both corners. The hold guard is the margin that the flow
repairs hold to (``doc/floorplan.rst``, section 6.1), and every hold
endpoint that the closed layout had under it keeps at least its closed
slack, so the ECO gives none of that margin away. The setup guard keeps
the reasons of the first trial: the ECO's session read the closed layout
of run 15 at +0.1 ps where sign-off read +9.6 ps, and 144 endpoints under
20 ps keep their closed slack as their floor. The ECO needs no RTL or test
change, so ``eco/`` holds no patch.

A first try on this layout stopped in the round of SLVT to LVT swaps above
26 ps, because one endpoint stayed 0.00 ps under its floor after every
revert near its path. The floor test now allows 10 fs (commit a380070).
A second try with the earlier hold guard of 10 ps passed and swapped
14,225 cells; the guard was then raised to 18 ps (commit a362796), which
this run used.

2 Results
=========

The ECO swapped 13,462 cells in 14 rounds: 3,018 from SLVT to LVT, 1,108
from SLVT to RVT and 9,336 from LVT to RVT. No cell went back for slew or
capacitance, 14,577 fill cells took the new flavour of their neighbour,
and the ECO's DEF equals the closed one but for the flavours of masters.
Clock tree cells, clock gates, the lockup latch and the 65 cells that the
flow holds kept theirs (5,487 cells).

Leakage and cells by flavour are given below, from the ECO's report. The
leakage is that of the kit's Liberty at each corner, with the SRAMs'
typical views at both, as the sign-off command takes them.

====== ======= =========== =========== =========== ======================== ======================== ======================
Corner Layout  Cells (mW)  SRAMs (mW)  Total (mW)  RVT                      LVT                      SLVT
====== ======= =========== =========== =========== ======================== ======================== ======================
TT     closed  0.2033      0.9023      1.1056      119,792 (75.6%)          29,680 (18.7%)           9,058 (5.7%)
TT     ECO     0.1658      0.9023      1.0681      130,236 (82.2%)          23,362 (14.7%)           4,932 (3.1%)
SS     closed  1.5064      0.9023      2.4087      119,792 (75.6%)          29,680 (18.7%)           9,058 (5.7%)
SS     ECO     1.2687      0.9023      2.1710      130,236 (82.2%)          23,362 (14.7%)           4,932 (3.1%)
====== ======= =========== =========== =========== ======================== ======================== ======================

The cells' leakage fell by 18% at TT and by 16% at SS. The SRAMs' typical
views give 82% of the block's leakage at TT, and no swap reaches them. The
closed layout of run 15 has half the SLVT cells of run 12, on which the
first trial cut the cells' leakage by 47%, so less was left to recover.

The ECO's session read the timing below, against the closed layout's in
the same session.

======================== ========== ==========
Figure (ps)              Closed     ECO
======================== ========== ==========
Setup, func, SS, clk     +0.1       +0.7
Setup, func, SS, axi_clk +157.4     +44.3
Hold, func, FF, clk      +11.3      +11.3
Hold, shift, FF, clk     n.r.       +12.9
======================== ========== ==========

3 Sign-off
==========

The sign-off command ran on ``signoff/spr_eco.toml`` with ``-j 8`` and
``--only`` for every check that the ECO can change: lock, bench,
structure, equiv, frozen, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. It took 62 minutes, beside the hand-off views and
the own scripts. Its verdict is therefore partial::

  SIGNOFF PARTIAL spr_eco (not signed off): 22 passed; not run: design, coverage, mutants,
  gatesim, size, rtl, crossings, antenna, rebuilt, levels, faults, record

Every check that ran passed. The frozen check found 0 changes in ports,
pins, outline, placement, clock tree and logic, and on every layer from M1
to M9, so the ECO moved no cell and changed no wire. The equivalence check
proved all 35,954 registers and 422 outputs equal to the synthesized
netlist. The goals passed, leakage at 1.064 mW against at most 1.07.

The sign-off figures of the two databases are compared below. Slack is in
ps; the closed figures are those of run 15.

============================= ============ ============
Figure                        Closed       ECO
============================= ============ ============
Setup, func, SS               +9.6         +10.2
Setup, func, TT               +137.4       +135.7
Hold, func, FF                +6.2         +6.2
Hold, shift, FF               +9.3         +8.6
Hold, func, TT                +18.1        +17.6
Power at TT on the workload   139.8 mW     139.4 mW
Leakage at TT                 1.103 mW     1.064 mW
Static drop, VDD and VSS      1.51, 1.45%  1.51, 1.45%
DRC, non-stock markers        0            0
============================= ============ ============

The worst setup path is the same as in run 15 and gained 0.6 ps, since
cells beside it load its nets less. The worst hold in ``shift`` at FF, on
the path from the port ``ref_rsp_data[100]`` to
``u_fetch.pending_data_q[100]``, fell by 0.7 ps although the ECO's own
session held every hold endpoint at its closed slack. The input delay of
that port counts from the clock pin of a register near the mean arrival,
which the sign-off run picks again on each layout, and flops that changed
flavour changed the clock arrival slightly. The own scripts passed on the
ECO database: the scan shift of its netlist through the 16 closed chains,
the four-state reset run, the Vt mix with the RVT floor, the clock report
at SS, TT and FF, and the floorplan check.

4 Whole sign-off run
====================

The partial run above left out the checks of the sources, the RTL proof
and the gate-level bench. The whole run of the sign-off command on the
ECO database, with its release bars, came later (run 18, after run 17
recorded the ECO configuration's figures) and ended in ``SIGNOFF PASS``
with every own script passing; its record is ``signoff_release.rst``.

The hold guard of 18 ps stands. A variant of the ECO with a 22 ps guard,
which reverts only the cells that speed a hold path, was tried on the
earlier layout, where the ECO's session read up to 11 ps more hold slack
than sign-off. On the closed layout of run 15 the 18 ps guard left the
sign-off hold of every path within ``clk`` at its closed worst of
+14.6 ps and the worst of all at +6.2 ps, so the variant was not taken.
