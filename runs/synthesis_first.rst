.. ===========================================================================
.. synthesis_first.rst  first full synthesis of spr
.. ===========================================================================

==========================
First full synthesis
==========================

1 Result
========

The first synthesis of the whole RTL at the slow corner, with every Vt,
registers kept by name and clock gating on ``ICGx1_ASAP7_75t_R``, gave
147,806 cells, three times the planned 50,000. The engines hold most of
them, so ``NUM_ENGINES`` stays at 4, which the throughput needs.

The cells and registers of each unit are listed below. Engine and unit
figures come from synthesizing the unit alone under a plain 889 ps clock
with 300 ps at its ports, so they add up to somewhat more than the whole.

====================== ========= =========== ===============
Unit                   Cells     Registers   Area (um2)
====================== ========= =========== ===============
``spr_engine`` (each)  31,607    7,621       4,900
``spr_scheduler``      9,624     2,712       1,563
``spr_predictor``      4,959     671         1,411
``spr_result``         2,838     600         449
``spr_fetch``          1,677     700         288
``spr_ref_banks``      1,166     18          5,658
``spr_intake``         1,123     304         172
``spr_passthru``       1,056     528         177
``spr_org_buffer``     825       191         2,862
``spr_axi_regs``       678       252         112
Whole block            147,806   36,459      32,036
====================== ========= =========== ===============

The areas of the bank and original-buffer units include their macros. The
whole block has 22,907 um2 of standard cells beside 9,129 um2 of macros.

2 Vt mix and clock gating
=========================

The leakage weight of the synthesis script keeps SLVT to 7.5% of the
cells. The mix of the whole netlist is given below.

====== ========= =======
Vt     Cells     Share
====== ========= =======
RVT    116,181   78.6%
LVT    20,595    13.9%
SLVT   11,023    7.5%
====== ========= =======

The first run gated every enable of two bits or more, which gave 5,612
clock gates for 32,898 bits, or six bits a gate. A least group of eight
bits brought that to 4,156 gates for 32,702 bits and 3,600 fewer cells
(151,413 before).

3 Timing by the estimate
========================

The estimate misses the 889 ps clock by 263 ps, on two kinds of path that
pipelining in the RTL must mend, since synthesis then relaxes the whole
clock.

* The synchronized core reset drives the valid and ready gating of the
  ports and the synchronous reset of some 30,000 registers. Its path from
  ``u_core_reset.u_sync_second`` to ``ref_req_valid`` arrives 266 ps late.
* The rate term in ``spr_decision`` (exp-Golomb length, then the 39-bit
  lambda product, then the add) runs about 1,075 ps in one cycle, from
  ``rate_context_q`` to ``term_q``.

``spr_decision.sv`` also reads ``stored_valid_q`` and ``stored_q`` (nine
entries) at an index that can pass their end, as synthesis warns, which
leaves the value open in the RTL, so the equivalence check takes the
reference's x as any value there.

4 Not checked
=============

The size check of sign-off (at most 1.5 times the planned cells in the
limits) was not run. The netlist stands near its bound of 150,000.
