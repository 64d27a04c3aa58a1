.. ===========================================================================
.. cts_first.rst  first clock trees of spr
.. ===========================================================================

=====================
First clock trees
=====================

1 Result
========

The clock tree stage ran on the placement of the CI run's RTL (134,064
cells). Both trees are built from LVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12f``) under a skew bound of 30 ps, with the clock wires priced on M5.
The port budgets were read again behind the trees, against the mean clock
arrival. The trees are listed below.

=========== ======== ========= ============= ========= ===============
Clock       Sinks    Buffers   Latency (ps)  Skew (ps) Register slew
=========== ======== ========= ============= ========= ===============
``clk``     35,831   2,406     392 to 419    27.6      37.8 ps
``axi_clk`` 131      28        92 to 95      3.3       32.0 ps
=========== ======== ========= ============= ========= ===============

Slack at the slow corner on placement parasitics with propagated clocks is
given below.

=========== ============ ===========
Clock       Setup WNS    Hold WNS
=========== ============ ===========
``clk``     +14.7 ps     +10.7 ps
``axi_clk`` +93.7 ps     +11.4 ps
=========== ============ ===========

Setup repair behind the tree left TNS at 0. Hold repair inserted 96 and
then 1,290 buffers; utilization rose to 55.6%.

2 Cause and fix still open
==========================

The ``axi_clk`` tree reaches its registers some 310 ps before the ``clk``
tree reaches its own, since the builder balances each clock alone. The
first hold repair found the crossing from the AXI registers into
``u_axi_regs.sample_lambda_q`` 224 ps short and buffered it. The plan asks
for the ``axi_clk`` tree to match the depth and insertion delay of the
``clk`` tree, so that the crossings track over corners. That is not done
yet, and the fast corner has not been timed.
