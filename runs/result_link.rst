.. ===========================================================================
.. result_link.rst  sign-off runs with the result link checks
.. ===========================================================================

==========================================
Sign-off with the result link checks
==========================================

1 Purpose
=========

Commit de95d72 adds two checks of the mode-decision link to the top
testbench: in the lambdas run the partner waits for ``md_valid`` before it
raises ``md_ready``, and in the backpressure runs the results that wait
under a long ``md_ready`` low must leave on consecutive edges
(``mutants.rst``, section 5). The RTL, the flow and the layout are
unchanged. The checks of the sign-off command that run the testbench
(bench, gate-level runs, coverage and mutants) were therefore run again
on both databases, in a clean clone of de95d72 on a new machine.

``make eco`` in that clone rebuilt both databases from synthesis. The
DEFs are equal byte for byte to those of runs 55 and 58 (MD5
``7fc7fe88e3409022af9771028f4e5203`` closed,
``83d9beade0a7a6a97af2ae9e72465271`` ECO).

2 Closed database (run 60)
==========================

Run 60 is ``make signoff-closed``: the whole run of the sign-off command
at eight jobs with ``--record``, then the own scripts. Run 61 shared the
machine with its last 37 minutes. The verdict and the checks that run the
testbench::

  PASS  bench        15 of 15 items passed, 92 s
  PASS  coverage     3 of 3 items passed, 223 s
  PASS  gatesim      22 of 22 items passed, 2753 s
  PASS  mutants      2 of 2 items passed, 3166 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail cell_area_um2: 25715 (at most 25440) [open: ...]
  figures: ... power_mw=139.15 period_ns=0.889 setup_slack_ns=0.013985 hold_slack_ns=0.013842 ...
  SIGNOFF OPEN spr-routed (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  signoff spr: SIGNOFF OPEN spr-routed (not signed off): 27 passed; ..., own scripts passed, not signed off

Every check passed but the cell area goal, which ``tb/pending`` lists, as
in run 55: slack (setup +14.0 ps at SS, hold +13.8 ps at FF), power
(139.15 mW), drop, DRC, LVS, equivalence, the RTL proof and the four
audit checks among them. The sixteen recorded figures equal those of run
55, so ``runs/signoff.csv`` did not change. The mutants check left the
same seven survivors as ``mutants.rst`` lists, and the RTL proof again
rests 376 of 109,493 compare points on random cycles. The own scripts
passed: scan shift (16 chains), reset-known, the reset-domain runs, the
Vt mix, the clock report and the floorplan check.

The run took 147 minutes, against 88 for run 55: the audit of the shift
mode at SS ran 47 minutes and that of ``func`` at SS about 40, one after
the other, and routing ended last at 146 minutes. Why the audits are
slower than in release 1.0 was not examined. The memory sampler saw
63.5 GiB of memory and swap in use at most, 7 minutes in; the command's
own process held up to 36.9 GiB.

3 ECO database (run 61)
=======================

Run 61 is the sign-off command on the ECO configuration at four jobs with
``--record``, for the checks that run the testbench on the ECO netlist
(``--only lock,bench,gatesim``), beside run 60::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 65 s
  PASS  gatesim      22 of 22 items passed, 2316 s
  N/A   record       2 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL spr_eco (not signed off): 3 passed; not applicable: record; not run: ...

Its two figures equal the recorded ones. Coverage and mutants read only
the sources, which the two configurations share, and passed in run 60
and in CI on de95d72. The other checks of the ECO database do not run the
testbench and were not run again: run 58 judged the same database, byte
for byte, with 28 checks passed and the three listed goals open (power
138.76 mW, leakage 1.0673 mW, cell area 25,715 um2;
``reset_domains.rst``, section 4). No whole run of the ECO database with
this testbench was made.
