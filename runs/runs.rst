.. ===========================================================================
.. runs.rst  table of the layout runs of spr
.. ===========================================================================

==============
Runs of spr
==============

1 Table
=======

Each run of the flow that decided something is listed below, with its
record. WNS and TNS are setup slack on ``clk`` in ``func`` at the slow
corner on placement parasitics, with ideal clocks up to placement and
propagated ones behind the tree. Hold is repaired from the clock tree on
and is given at the slow corner. No run has been routed, so the DRC column
is empty. Area is that of the standard cells and macros. Every figure
rests on the typical-only SRAM views and is an estimate.

=== ========================== =========== ========== ============ ====== ============ ===== ============ ==========================
Run Stage reached              Cells       WNS (ps)   TNS (ps)     Hold   Overflow     DRC   Area (um2)   Record
=== ========================== =========== ========== ============ ====== ============ ===== ============ ==========================
1   Synthesis                  147,806     -263 est.                                         32,036       ``synthesis_first.rst``
2   Global placement, repair   168,062     -124.2     -33,374             none               36,510       ``placement_first.rst``
3   Global placement, repair   158,613     -104.7     -8,667              none               35,580       ``placement_first.rst``
4   Global placement, repair   149,192     +20.0      0                   none               34,595       ``placement_met.rst``
5   CI, to global placement    149,330     +14.5      0                   none                            ``placement_met.rst``
6   Clock trees, repair        152,534     +14.7      0            +10.7                     35,420       ``cts_first.rst``
=== ========================== =========== ========== ============ ====== ============ ===== ============ ==========================

Runs 3 and 4 are the same flow on the RTL as it stood later: 140,483
cells and 35,815 registers in run 3, and 134,035 cells and 35,923
registers in run 4. The placed netlist of run 4 is proved equal to the RTL
(``equivalence_first.rst``). Run 5 is ``.ci/run`` on a clean copy of the
tree with an empty home folder: the bench, synthesis (134,064 cells),
placement, the proof, the early sign-off and the floorplan check all
passed, in 9 minutes 42 seconds.
