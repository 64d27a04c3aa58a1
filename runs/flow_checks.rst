.. ===========================================================================
.. flow_checks.rst  stops of the flow and the floorplan check on bad inputs
.. ===========================================================================

==============================
Flow stops and floorplan check
==============================

1 Flow stops
============

The floorplan and placement stages stop on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro and an unconnected
supply (``flow/checks.tcl``). Each stop was seen to fail once on the full
design with one fault put in by hand, and the stage ended with exit 1.
The faults and the messages, which follow ``flow check:``, are listed
below.

==================================== ========================================================
Fault put in                         Message
==================================== ========================================================
``get_ports md_readyy`` in a copy    get_ports md_readyy matches nothing
of the functional SDC
Output delays of ``md_valid`` and    There are 65 unconstrained endpoints, then
``md_data`` removed from a copy      unconstrained endpoints or unclocked registers
of the SDC
Above-line macro turned to R90 in    u_predictor.u_line.u_macro stands R90
the floorplan database
VDD pin of one cell disconnected     1 supply pins unconnected, such as _156108_/VDD
in the placed database
==================================== ========================================================

OpenSTA alone only warns on a query that finds nothing, so the SDC is read
through queries that raise an error unless they are given ``-quiet``.

2 Floorplan check
=================

``scripts/check_floorplan.py`` reads the placed DEF and holds it to the
starting utilization, the macro keep-outs, the pin sides, the macro
orientations and the side that their pins face, the 16 chains (traced
through the netlist of the DEF) and the routing layers of the flow. On the
placed design it passed::

  utilization at floorplan: 52.8% of 66499 um2
  utilization after placement: 54.9% of 66499 um2
  macros: 7 placed, bank row in the planned order
  keep-outs: 0 cells inside
  pins: 1113 signal pins, 0 on the wrong side
  chains: 16 traced, 2278 to 2279 flops, 36455 of 36455 scan flops
  floorplan check: passed (0 faults)

With bank B2 turned to R90 in a copy of the placed DEF it failed::

  FAIL macro u_ref_banks.g_bank[2].u_sram.u_macro stands R90, not upright
  FAIL bank 2 (u_ref_banks.g_bank[2].u_sram.u_macro) has its pins east, expected west
  FAIL 3231 cells in all lie within the macro keep-outs
  floorplan check: failed (6 faults)

The first run of the check on the full design found chains 13 to 15 open.
Repair had put a ``CKINVDCx20`` on the path from the last flop of each to
its output buffer, and the trace passed only cells named ``BUF``, ``INV``
and ``HB``. Clock inverters are followed now, and all 16 chains reach their
scan outputs.

3 SRAM wrapper bench
====================

The wrapper bench writes one address twice with complementary data, checks
that a write while ``scan_en`` is high is blocked, and reads the word back
after a disabled cycle, on both wrappers. It now runs in ``scripts/run_bench.sh``
and in the four-state runs of ``make bench-four-state``, with the project's
macro models, and passes in both simulators. Built instead with the kit's
models, which OR a write into the old word, it fails in both, for example
in Verilator::

  FAIL read after a disabled cycle: 256x64 read ffffffffffffffff, expected a5a5a5a5a5a5a5a5
  %Fatal: sram_wrapper_tb.sv:120: Assertion failed in sram_wrapper_tb: BENCH FAIL with 6 errors
