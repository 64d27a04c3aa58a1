.. ===========================================================================
.. engines.rst  choice of NUM_ENGINES after the first synthesis
.. ===========================================================================

=============================
Choice of the engine count
=============================

1 Question
==========

``NUM_ENGINES`` is 3 or 4, whichever brings the block nearest its planned
50,000 cells, provided the throughput target holds. The first synthesis
(``synthesis_first.rst``) gave about 31,600 cells per engine and 147,806
for the block at four engines, so three engines would come nearer.

2 Measurement
=============

The workload run of the testbench was made at both counts on the RTL of
commit 7e8f1b8, with the default changed in a scratch copy of ``spr.sv``
only (the bench overrides no parameter). The results are given below.

======== ================= ============= ========
Engines  ctu_cycles        Limit         Met
======== ================= ============= ========
3        6,714             6,667         no
4        4,515             5,000         yes
======== ================= ============= ========

The scheduler cycle model gives 6,532 at three engines with a decision
gap of 25 cycles; the engine takes 28 to 32, and fetch and dispatch add a
little more, which takes the measured figure over the limit. The
three-engine run also reported the ID register's engine count as 3 against
the bench's expected 4, as it should.

3 Decision
==========

``NUM_ENGINES`` stays at 4. The throughput target ranks above the cell
count, and the block is three times its planned size at either count; the
size is recorded as an open point in the README.
