.. ===========================================================================
.. placement_met.rst  placement that meets the stage target
.. ===========================================================================

=====================================
Placement within the stage target
=====================================

1 Result
========

With the RTL of run 4 (134,035 cells, 35,923 registers, 30,561 um2 with
the macros) the same flow met the placement target with slack to spare.
The core is 319.3 x 199.5 um at 52.8% starting utilization. The figures
at the slow corner, on placement parasitics, are given below.

============================== ================ =====================
Figure                         Result           Target
============================== ================ =====================
WNS on ``clk``, ``func``       +20.0 ps         -45 ps or better
TNS on ``clk``, ``func``       0
WNS on ``axi_clk``             +367.0 ps        0 or better
SLVT cells                     5.5%             35% at most
LVT / RVT cells                18.6% / 75.9%
Utilization after placement    54.3%
West / east engine column      57.3% / 57.3%    60% or less
North band / channel           57.2% / 58.9%
Global route                   no overflow      no overflow
M6 across the bank row         40.6% worst      60% or less
Scan chains                    16 of 2,244 to   within 5%
                               2,245 flops
============================== ================ =====================

Repair started from -39.2 ps on ``u_org_buffer.link_ready_q`` and 12
failing endpoints, and ended at +16.1 ps by its own estimate after 693
buffers, 324 removed ones and 87 Vt swaps. The global route estimate left
36 gcell edges over their adjusted capacity by 38 tracks, each with free
tracks.

2 Early sign-off
================

``signoff run --early`` on the placed DEF of run 3 passed lock, placement
(taps), sdc, constrained and exceptions in both modes, in 7.7 minutes::

  PASS  exceptions   3 of 3 items passed, 458 s
  PASS  constrained  19 of 19 items passed, 459 s
          note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
  PASS  sdc          21 of 21 items passed, 460 s

3 Not checked
=============

The clock tree, routing, hold and the fast corner are not yet run on this
design. The slack above rests on placement parasitics and ideal clocks,
and on the typical-only SRAM views with their 10% derate, so it is an
estimate.
