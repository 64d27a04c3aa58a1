.. ===========================================================================
.. signoff_release_101.rst  release runs of release 1.0.1 (runs 23 and 24)
.. ===========================================================================

===================================================
Release sign-off of release 1.0.1 (runs 23 and 24)
===================================================

1 The run
=========

``make signoff-release`` ran once, from a clean clone of commit 58507b5
with an empty build folder (a link to a folder under ``/var/cache``), on a
machine of the kind that the README's section on the machine states: 15
cores, 47.2 GiB of memory and a 40 GiB swap file. The target is ``make
signoff`` with ``SIGNOFF_FLAGS="-j 8 --release"``: it checked the machine,
rebuilt both databases from the RTL, and ran the sign-off command's whole
run with its release bars and the own scripts on each database, the
closed one first. The command cannot record in a release run, so the
record check compared the figures of each run with ``runs/signoff.csv``.
Commit 58507b5 differs from the commits of runs 21 and 22 in the faults
that the release runs plant (section 4), in the name of the DEF
orientations ``W`` and ``E`` in the floorplan check's messages, and in
records.

The machine check passed before the build and again before each run::

  machine: 47.2 GiB of memory and 40.0 GiB of swap, 86.5 GiB free, for a whole sign-off run at
  8 jobs that needs 80 GiB

The flow rebuilt the closed database in 3 minutes and the ECO database in
about 3 more, with the figures of runs 15 and 16: 158,530 cells, 13,462
cells swapped by the ECO, ``gds: wrote ... with 278 cells``. The DEF of the
closed database is equal byte for byte to that of runs 20 and 21.

The whole target took 4 hours 0 minutes, from 02:20:45 to 06:20:46 UTC,
and ended with exit 0.

2 Closed database (run 23)
==========================

The command ran from 02:24 to 04:24 UTC, 2 hours 0 minutes, and the own
scripts 2 minutes more. The verdict and the make target's last line::

  SIGNOFF PASS spr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  signoff spr: SIGNOFF PASS spr: 30 passed; not applicable: frozen, antenna, rebuilt, levels,
  own scripts passed, signed off

The report states ``release: true``. Every check of runs 15, 19 and 21
passed again, and the record check found all sixteen figures equal to
``runs/signoff.csv`` (setup +9.6 ps at SS and hold +6.2 ps at FF in
``func``, hold +9.3 ps at FF in ``shift``, power 139.8 mW, drop 1.51% on
VDD and 1.45% on VSS, 0 markers of the non-stock rules). The faults check,
not applicable in runs 18 and 19, passed its three items in 97 s
(section 4). The own scripts printed::

  scan-shift: SCAN PASS 16 chains, 6749 shifts
  reset-known: KNOWN PASS 207 clk edges checked
  vt mix: passed
  clock report: clocks balanced and port registers near the mean at the slow corner
  clock report: clocks balanced and port registers near the mean at the typical corner
  clock report: clocks balanced and port registers near the mean at the fast corner
  floorplan check: passed (0 faults)

The sampler printed::

  memory: 1433 samples over 120 min, machine 47.2 GiB
  memory: peak of memory and swap in use 63.2 GiB at 6 min (47.02 GiB memory, 16.20 GiB swap,
          run's processes 45.65 GiB)
  memory:   32118:yosys.bin           11.75 GiB  check rtl
  memory:   32414:yosys.bin           10.57 GiB  check mutants
  memory:   32387:yosys.bin           10.48 GiB  check mutants
  memory:   30522:python3              3.12 GiB  check -
  memory: largest process 30522:python3 36.47 GiB at 22 min, check -
  memory: most swap in use 16.2 GiB

The peak has the cause of runs 21 and 22 and lies between their two
peaks. The machine was not idle through this run: from its 9th to its
90th minute the trial builds of the area recovery (runs 25 to 35, each a
flow build at four or eight threads of under 3 GB), a few synthesis runs
of under 1.5 GB and the scan shift of one trial ran beside it, which may
be why it took 5 minutes longer than run 21. Nothing else ran before
minute 9; the peak came at minute 6.

3 ECO database (run 24)
=======================

The command ran from 04:25 to 06:18 UTC, 1 hour 53 minutes, and the own
scripts 2 minutes more. Nothing else ran on the machine during this run
but the sampler, a reading of its power table by
``scripts/area_breakdown.py`` (10 s) and a look at the logs. The verdict
and the make target's last line::

  SIGNOFF PASS spr_eco: 31 passed; not applicable: antenna, rebuilt, levels

  signoff spr_eco: SIGNOFF PASS spr_eco: 31 passed; not applicable: antenna, rebuilt, levels,
  own scripts passed, signed off

The report states ``release: true``. The frozen check passed 23 of 23
items (13,462 cells resized, none added, removed or moved, no net
rerouted), the faults check its one item in 7 s, and the goals their
three (leakage at TT 1.0635 mW, at most 1.07). The record check found all
sixteen figures equal to ``runs/signoff.csv``: setup +10.2 ps at SS, hold
+6.2 ps at FF in ``func`` and +8.6 ps in ``shift``, power 139.4 mW. The
own scripts printed::

  scan-shift: SCAN PASS 16 chains, 6749 shifts
  reset-known: KNOWN PASS 207 clk edges checked
  vt mix: passed with the RVT floor
  clock report: clocks balanced and port registers near the mean at the slow corner
  clock report: clocks balanced and port registers near the mean at the typical corner
  clock report: clocks balanced and port registers near the mean at the fast corner
  floorplan check: passed (0 faults)

The sampler printed::

  memory: 1359 samples over 113 min, machine 47.2 GiB
  memory: peak of memory and swap in use 67.2 GiB at 6 min (47.15 GiB memory, 20.00 GiB swap,
          run's processes 45.04 GiB)
  memory:   14330:yosys.bin           11.08 GiB  check mutants
  memory:   14231:yosys.bin           10.55 GiB  check rtl
  memory:   14300:yosys.bin            9.76 GiB  check mutants
  memory:   13165:python3              4.26 GiB  check -
  memory: largest process 13165:python3 39.41 GiB at 18 min, check -
  memory: most swap in use 20.0 GiB

The peak equals that of run 22, which set the need of 80 GiB. The
largest process, the command's own, held 39.4 GiB, 1.7 GiB more than in
run 22.


4 Faults planted by the release runs
====================================

The release runs now judge three of the project's own checks that were
seen to fail once, as ``[[fault]]`` entries of the configurations. The
command plants each fault in a copy of the project and its build, and
the own check must pass on the clean copy and fail on the planted one,
printing the text given:

===================== ============================================= ======================== ====================
Fault                 Planted                                       Check                    Printed
===================== ============================================= ======================== ====================
``bank_turned``       bank 2 turned to R90 in the placed DEF        floorplan check          ``stands R90, not
                      (``scripts/plant_def_fault.py``)                                       upright``
``slvt_over_ceiling`` every RVT logic cell of the routed DEF made   Vt mix                   ``over 35%``
                      SLVT
``view_pin_missing``  the hand-off views built in the copy, then    hand-off view check      ``md_valid is
                      ``md_valid`` dropped from the typical                                  missing``
                      Liberty view
``rvt_under_floor``   every RVT logic cell of the ECO DEF made LVT  Vt mix with the RVT      ``under 30%``
                      (ECO configuration only)                      floor
===================== ============================================= ======================== ====================

Each was tried first with ``release = false`` in a copy of the
configuration that was not committed (``--only faults`` judges no
release fault): the closed configuration's three passed in 94 s, the ECO
configuration's one in 6 s.

The clock report is not listed in release 1.0.1. A fault that it must
catch is a clock tree out of balance, and a new routed database for it
would need a layout session in the command's copy. After the release
runs it was seen to fail once by hand, in 14 s at the fast corner, on the
closed database of run 23 read with a copy of the functional constraints
that adds ``set_clock_latency -source 40 [get_clocks axi_clk]``::

  axi_clk mean +34.4 ps from the clk mean, limit 20.0 ps
  FAIL fast: axi_clk lies 34.4 ps from clk, over 20.0 ps
  clock report: 1 faults at the fast corner

That fault fits the command's faults check, and the next release can
list it.
The floorplan check's messages named the DEF orientation ``W`` as R270
and ``E`` as R90; DEF has them the other way round, and the messages now
follow DEF. The check's verdict did not depend on the name, since it
fails any turned macro.
