.. ===========================================================================
.. signoff_11.rst  sign-off runs of release 1.1 (runs 46 to 48)
.. ===========================================================================

=============================================
Sign-off of release 1.1 (runs 46 to 48)
=============================================

1 The whole run of the closed database (run 46)
===============================================

``make signoff`` ran from a clean clone of commit 3f6ae59 with an empty
build folder (a link to a folder under ``/var/cache``), on 15 cores, 47.2
GiB of memory and a 40 GiB swap file. The flow and the ECO rebuilt both
databases in 9 minutes; the closed layout's DEF is equal byte for byte to
that of run 45, which has run 38's figures (149,268 cells, 25,686.7 um2).
The sign-off command then ran on the closed database, configuration
``spr-routed``, from 19:05 to 22:37 UTC (3 hours 32 minutes), with eight
jobs and ``--record``, and the own scripts ran after it. The verdict::

  SIGNOFF FAIL spr-routed (not signed off): 23 passed; failed: clocks, sdc, constrained,
  exceptions; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Four checks did not run to their end. They share the timer's audit of
the exceptions in ``func`` mode at SS, which the command stopped at its
time-out::

  ERROR clocks       0 of 1 items passed, 11066 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every
          time-out); see .../signoff/spr/timing/func/SS/audit.log

The audit was still writing its table when it was stopped (77,596 lines
in 60 minutes), one thread at full load. Run 39 had taken 56 minutes for
the same audit of the same layout alone at four jobs, so the default
time-out leaves no room on this layout. Why the audit of release 1.1's
layout takes this long was not examined; release 1.0's whole runs passed
the same four checks. The configurations now take every time-out six
times (``patience = 6``), and the four checks were run again and passed
(run 47, section 2).

The goal of cell area is open, as ``tb/pending`` lists it::

  OPEN  goals        2 of 3 items passed, 0 s
          fail cell_area_um2: 25687 (at most 25440) [open: ...]

Every other check passed. The main figures, against release 1.0's closed
database (run 15):

================================ ================ ================
Figure                           Release 1.0      Run 46
================================ ================ ================
Setup, ``func`` at SS            +9.6 ps          +15.2 ps
Hold, ``func`` at FF             +6.2 ps          +12.5 ps
Hold, ``shift`` at FF            +9.3 ps          +12.5 ps
Power at TT on the workload      139.8 mW         137.0 mW
Clock network                    30.2 mW          29.0 mW
SRAMs                            43.2 mW          43.2 mW
Leakage at TT                    1.10 mW          1.066 mW
Drop, VDD / VSS                  1.51 / 1.45%     1.51 / 1.45%
Cell area                        26,503.2 um2     25,686.7 um2
Wire                             1,200,060 um     1,186,800 um
================================ ================ ================

The worst hold path at FF is the scan hop from
``g_engine[1].u_engine.u_decision.done_dx[2]`` to
``u_axi_regs.sample_lambda_q[30]``, in both modes, and the worst setup
path at SS runs from the vertical sequencer to the vertical filter of
engine 0. The command wrote twelve figures to ``runs/signoff.csv`` under
the new name ``spr-routed``; the rows of ``spr``, release 1.0's, stay for
its checkouts.

The own scripts passed on the same layout::

  scan-shift: SCAN PASS 16 chains, 6749 shifts
  reset-known: KNOWN PASS 207 clk edges checked
  vt mix: passed
  clock report: clocks balanced and port registers near the mean at the slow corner
  clock report: clocks balanced and port registers near the mean at the typical corner
  clock report: clocks balanced and port registers near the mean at the fast corner
  floorplan check: passed (0 faults)

The sampler printed::

  memory: 2554 samples over 213 min, machine 47.2 GiB
  memory: peak of memory and swap in use 67.4 GiB at 10 min (47.20 GiB memory, 20.17 GiB swap,
          run's processes 45.63 GiB)
  memory: largest process 13628:python3 37.41 GiB at 121 min, check -
  memory: most swap in use 20.2 GiB

The run took 3 hours 32 minutes against 1 hour 53 minutes to 2 hours 26
minutes in runs 18 to 24, of which the stopped audit took the last hour
before the drop and routing checks ended. From its 17th to its 21st
minute the hand-off views of run 45 were built beside it. Where the rest
of the time went was not examined. The make target was stopped
after the own scripts, before the ECO database's whole run, which could
not have ended within the session.

2 The audit checks again (run 47)
=================================

``signoff run signoff/spr.toml -j 8 --record --only
clocks,sdc,constrained,exceptions`` ran in the same clone on the same
layout with ``patience = 6``, from 22:41 UTC, beside run 48. All four
checks passed after 96 minutes, the audit itself taking about 75::

  PASS  exceptions   3 of 3 items passed, 5769 s
  PASS  constrained  19 of 19 items passed, 5770 s
  PASS  clocks       16 of 16 items passed, 5771 s
  PASS  sdc          21 of 21 items passed, 5772 s
  figures: timed_endpoints=1.5425e+05 exceptions=10 excepted_endpoints=16 max_delays_ns=12.667

The clock check read a clock-pin slew of 30.5 ps at TT, a port skew of
11.0 ps and an insertion delay of 388.3 ps at SS. With runs 46 and 47,
every check of the command has passed on the closed database of release
1.1 but the open goal of cell area. No single run has ended in ``SIGNOFF
PASS`` or ``SIGNOFF OPEN``, so the database is not signed off.

3 The ECO database, partial run (run 48)
========================================

``signoff run signoff/spr_eco.toml -j 6 --record --only
size,placement,routing,slack,power,bench,goals,exceptions,constrained,clocks,sdc``
ran in the same clone on the ECO database that the target had rebuilt,
from 22:41 UTC, for 95 minutes. It renewed the sixteen recorded figures of
``spr_eco`` in ``runs/signoff.csv``. Every check that it ran passed, and
the goals check is open on the listed area row::

  SIGNOFF PARTIAL spr_eco (not signed off): 10 passed; open: goals

========================================== ================ ================
Figure                                     Release 1.0      Run 48
========================================== ================ ================
Setup, ``func`` at SS                      +10.2 ps         +10.4 ps
Hold, ``func`` and ``shift`` at FF         +6.2, +8.6 ps    +12.5, +12.5 ps
Power at TT on the workload (goal 136.7)   139.446 mW       136.651 mW
Leakage at TT (goal 1.038)                 1.0635 mW        1.0328 mW
Cell area (goal 25,440)                    26,503.2 um2     25,686.7 um2
========================================== ================ ================

The checks that this run left out (among them the RTL proof, gate-level
runs, mutants, DRC, LVS, drop and the frozen check of the ECO) have not
been run on release 1.1's ECO database.
