.. ===========================================================================
.. signoff_memory.rst  memory need of a whole sign-off run
.. ===========================================================================

=================================================
Memory of a whole sign-off run (runs 20 to 22)
=================================================

1 Cause
=======

On a machine of the project's kind (15 cores, 47 GiB, no swap), ``make
signoff`` from a clean clone of release 1.0 rebuilt both databases and
then lost both verdicts. The kernel's out-of-memory killer ended the
sign-off command's own process at 35 GB resident five minutes into the
closed run, and in the ECO run it ended the reader of the RTL proof (12.6
GB), which failed the ``rtl`` check. The Makefile then gave ``-j 6``. At
``-j 3`` the closed run lasted 21 minutes before the command's own
process (34 GB) was ended beside an 11 GB reader. The runs of release 1.0
were made with a 40 GB swap file that nothing in the repository creates.

``scripts/memory_sampler.py`` now runs beside every whole run of ``make
signoff``. Every 5 seconds it writes the memory and swap in use, the
resident memory of the run's processes and the four largest of them,
with the check that each serves, to ``build/signoff/NAME.memory.csv``,
and prints the peak after the run.

2 One job, no swap (run 20)
===========================

The command ran on ``signoff/spr.toml`` with ``-j 1`` on the closed
database rebuilt from commit 16c82ae, with no swap and nothing else
running. The layout was byte for byte the one of run 21. The run was
stopped after 1 hour 50 minutes, as the gate-level check began, because
it could not end in the time left. Nine checks had passed by then (lock,
size, design, structure, equiv, placement, crossings, grid and rtl). The
sampler's figures are listed below.

============================================== ===================================
Figure                                         Run 20, one job, no swap
============================================== ===================================
Memory in use, peak                            44.2 GiB of 47.2, at 98 min
Command's own process                          6 to 10 GiB up to 45 min, then
                                               31 to 32.5 GiB to the end
RTL proof's reader                             14.6 GiB, 34 to 45 min
Two later readers                              11.6 GiB at 76 min, 11.8 GiB at
                                               95 min, beside the own 32 GiB
Swap in use                                    none
============================================== ===================================

The readers at 76 and 95 minutes ran in folders that this run's sampler
did not name. The mutants check's two readers took 11.1 and 11.4 GiB in
run 21, so they were most likely those. At its peak the run left 3 GiB
free, and the command's own process kept 32 GiB from 45 minutes to the
end, so one reader of more than 14 GiB after that point would have ended
it. That was not seen, since the rest of the run was not made.

A whole run at one job would also take most of a day. The gate-level
check alone ran 28 minutes on eight cores in run 11, which is about 3.7
hours on one, and the bench, mutants, timing, DRC and LVS checks were
still to come. One job is therefore no default. Two jobs were not tried.
With two readers of 11 GiB or more beside the command's 32 GiB, as in
run 21, they would need 55 GiB.

3 The check before a run
========================

``make signoff``, ``make signoff-release`` and the two runs behind them
first run ``scripts/machine_need.py``, which refuses when the machine's
memory and swap together, or what of them is free now, lie under
``SIGNOFF_NEED_GIB``. The refusal was seen on this machine without swap,
in 1.4 seconds and before any build::

  machine: refused, a whole sign-off run at 8 jobs needs 72 GiB of memory and swap together,
  and this machine has 47.2 GiB of memory and 0.0 GiB of swap. Add swap as the README's
  section on the machine says.

The need then stood at 72 GiB, and it was raised to 80 GiB after run
22 (section 6). With 40 GiB of swap added, ``SIGNOFF_NEED_GIB=200`` was
refused in the same way, and so was a copy of ``/proc/meminfo`` with 8.6 GiB free. A copy
without ``MemAvailable`` fails with its own message.

4 Eight jobs with swap (run 21)
===============================

``make signoff-closed`` ran in a clean clone of commit 70454d4 with an
empty build folder and a 40 GiB swap file, with the Makefile's new
default of eight jobs and ``--record``, and nothing else on the machine.
The flow rebuilt the closed database in 5 minutes, byte for byte the DEF
and netlist of run 20. The command took 1 hour 55 minutes and the whole
target 1 hour 59 minutes. The figures recorded in ``runs/signoff.csv``
came out equal to those of run 15 to the last digit, so the file did not
change. The verdict and the make target's last line are given below::

  SIGNOFF PASS spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff spr: SIGNOFF PASS spr: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record, own scripts passed, signed off

Every check of run 15 passed again with the same figures: setup +9.6 ps
at SS and hold +6.2 ps at FF in ``func``, hold +9.3 ps at FF in
``shift``, static drop 1.51% at 139.8 mW, 0 DRC markers in non-stock
rules, coverage 99.3% of lines and 98.9% of branches. The own scripts
passed (16 chains and 6,749 shifts, 207 ``clk`` edges in the reset run,
the Vt mix, the clock report at SS, TT and FF, the floorplan check).

The sampler printed the lines below after the command.

::

  memory: 1383 samples over 115 min, machine 47.2 GiB
  memory: peak of memory and swap in use 60.5 GiB at 5 min (47.10 GiB memory, 13.40 GiB swap,
          run's processes 45.74 GiB)
  memory:   12712:yosys.bin           10.61 GiB  check mutants
  memory:   12610:yosys.bin           10.50 GiB  check rtl
  memory:   12713:yosys.bin           10.42 GiB  check mutants
  memory:   11555:python3              5.20 GiB  check -
  memory: largest process 11555:python3 37.25 GiB at 20 min, check -
  memory: most swap in use 14.1 GiB

The memory over the run is listed below. The peak comes in the first ten
minutes, when the three readers run side by side. The command's own
process then grows to 37 GiB at 20 minutes and holds about 33 GiB to the
end, beside one timing, power or routing process of 3 to 5 GiB.

=========== ======================== ========== ===================================
Minute      Memory and swap (GiB)    Swap (GiB) Largest processes
=========== ======================== ========== ===================================
5           60.5                     13.4       three readers of 10.4 to 10.6 GiB
10          35.6                     4.9        RTL proof's reader 13.2 GiB
20          45.6                     4.2        own process 36.2 GiB, gate-level
                                                compile 2.0 GiB
30 to 100   40.2 to 44.1             3.8 to 4.1 own process 32.6 to 33.3 GiB,
                                                timing 2.7 to 3.7 GiB
110         42.8                     3.8        own process 32.9 GiB, routing
                                                5.1 GiB
=========== ======================== ========== ===================================

5 ECO configuration, eight jobs with swap (run 22)
==================================================

``make signoff-eco`` then ran in the same clone, moved to commit a375c96,
whose flow and ECO sources are those of run 21. Make rebuilt only the
ECO database, which swapped 13,462 cells as in run 16. The command took 1 hour 54 minutes and the whole target 1 hour 57
minutes. The figures recorded in ``runs/signoff.csv`` came out equal to
those of run 17 to the last digit, so the file did not change. The
verdict and the make target's last line are given below::

  SIGNOFF PASS spr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff spr_eco: SIGNOFF PASS spr_eco: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record, own scripts passed, signed off

The frozen check passed 23 of 23 items, and setup +10.2 ps at SS, hold
+6.2 ps at FF in ``func`` and +8.6 ps in ``shift``, leakage 1.064 mW and
power 139.4 mW at TT, and drop 1.51% are those of run 18. The own scripts
passed on the ECO database, the Vt mix with the RVT floor. The sampler
printed the lines below.

::

  memory: 1363 samples over 114 min, machine 47.2 GiB
  memory: peak of memory and swap in use 67.2 GiB at 6 min (47.20 GiB memory, 20.00 GiB swap,
          run's processes 45.35 GiB)
  memory:   18315:yosys.bin           10.50 GiB  check rtl
  memory:   18292:yosys.bin           10.27 GiB  check mutants
  memory:   18308:yosys.bin           10.14 GiB  check mutants
  memory:   17228:python3              3.73 GiB  check -
  memory: largest process 17228:python3 37.71 GiB at 13 min, check -
  memory: most swap in use 20.0 GiB

The peak has the same cause as in run 21, the three readers side by
side, with 6.7 GiB more swap. Runs 21 and 22 together are ``make signoff``
of this commit, made as its two runs one after the other.

6 The need
==========

``SIGNOFF_NEED_GIB`` is 80 GiB, the larger peak of 67.2 GiB (run 22) with
a margin of about a fifth, since the RTL proof's reader took 13.2 GiB in
run 21 and 14.6 GiB in run 20. With 47 GiB of memory, that asks for 33
GiB of swap or more. Eight jobs stay the default (``SIGNOFF_JOBS``)
because they are the fastest of the job counts run on this design: 1
hour 55 minutes in run 21, against 2 hours 48 minutes at six jobs in run
15. The need is not scaled to other job counts, so a run at fewer jobs
is held to the same figure.

7 Not run
=========

The release runs of both configurations on the stated machine were not
made, so release 1.0.1 is not marked. Two jobs were not tried, and one
job was not run to its end.
