.. ===========================================================================
.. signoff_first.rst  first whole sign-off runs of the routed block
.. ===========================================================================

==================================
First whole sign-off of spr
==================================

1 Runs
======

Three whole runs of the sign-off command were started on routed layouts of
this session. The runs and what they judged are listed below.

===== ==================================== ======================================
Run   Layout                               Outcome
===== ==================================== ======================================
so-1  Run 7 (one corner, trees apart)      Stopped: the command was killed for
                                           lack of memory while other jobs ran
                                           beside it; results up to mutants only
so-2  Run 9, flow between commits b4aa44a  Ran to gatesim, which outlasts the
      and 119d052 (two corners, balanced   session (about 6 minutes a gate-level
      trees)                               run, 88 runs); every other check done
so-3  Run 10, commit 119d052, the flow as  Layout and timing groups
      committed (``--only``)               (``--only``); placement, structure
                                           and grid passed, then the command
                                           was killed for lack of memory while
                                           CI ran beside it
so-4  Run 10 (``--only``)                  drc, routing, electrical and slack,
                                           started on an idle machine; see
                                           section 5
===== ==================================== ======================================

Run 9 and run 10 differ only in the routing stage's script, which changed
between the two builds; the netlist, placement and trees are the same.
Neither run is a SIGNOFF PASS, and the block is not signed off.

2 Results of so-2 (run 9)
=========================

The verdicts are listed below.

============= ======== ====================================================
Check         Verdict  Figure or cause
============= ======== ====================================================
lock          pass
size          pass     134,341 synthesized cells against 150,000
design        pass
bench         pass     11 runs; ``ctu_cycles`` 4,515 at 4 engines
coverage      pass     90% or more of lines and branches
structure     pass     reserved port bits and the lockup latch listed
grid          pass
equiv         pass     final netlist proved equal to the synthesized one
placement     pass     taps within 30 um
crossings     pass     resets by synchronizer; ``clk`` and ``axi_clk``
                       related
rtl           error    the RTL reader (yosys, about 14 GB) was killed for
                       lack of memory
lvs           pass
electrical    fail     ``org_valid`` meets a logic cell with no port buffer
parasitics    pass
slack         pass     42 items; worst setup +14.6 ps (``func``, SS),
                       worst hold +9.5 ps (FF)
corners       pass
macros        pass
power         pass     139 mW at TT on the workload
ir            fail     VDD 10.9% (76.6 mV), VSS 12.1% (84.6 mV) against 2%
gatesim       not done every finished gate-level run passed
============= ======== ====================================================

The worst setup path at the slow corner in ``func``::

  Path Group: clk   ... 0.0146   slack (MET)

The drop report of VDD::

  Total power      : 1.39e-01 W
  Average IR drop  : 1.67e-02 V
  Worstcase IR drop: 7.66e-02 V

3 Diagnosis
===========

Static drop. The average drop on VDD is already 2.4%, above the 2% limit,
so the miss is not local: the block draws 139 mW from 0.064 mm2 (2.2
W/mm2) through an M8 and M9 mesh fed at points 50 um apart, with M9 straps
1.6 um wide every 10.8 um. The worst VDD point lies at the above-line
macro against the north edge, between feed points; the worst VSS point
lies in the west engine column near the south edge. The next run needs
feed points at a finer pitch under the assumed bump array, wider M9 and M8
straps, and more via stacks over the engines, judged by a drop run of its
own before the whole sign-off.

RTL proof. The reader of the RTL check needs about 14 GB for this design
and was killed twice while other checks and jobs ran. It has to run alone
on an idle machine.

Port buffer. Repair at the clock stage removed the buffer of ``org_valid``.
The clock stage now puts removed port buffers back and keeps them, which
the layout of run 10 shows.

Gate-level simulation. Each gate-level run of the workload takes about six
minutes on the 150,000-cell netlist, and the check makes 88 runs. The
bench's runs together must stay under 40 seconds at RTL, but their
gate-level time does not fit a session; shorter gate-level runs are needed.

4 Not checked
=============

The DRC of run 9 and of run 10 had not finished when this record was
written. The first, stopped run showed markers of M4.W.5, M5.W.5, M2.A.1,
M3.A.1, V1.M2.EN.2 and GCUT.AUX.1, which stock blocks do not break, in 7
windows. Mutants and goals were not reached in so-2; both pass in the
sign-off runs of the bench (``make bench``). Every slack figure rests on
the typical-only SRAM views and is an estimate.

5 Results of so-4 (run 10)
==========================

Electrical and slack passed on the committed layout. The worst slacks of
each mode and corner are given below, in ps.

====== ======== ========= ==========
Mode   Corner   Setup     Hold
====== ======== ========= ==========
func   SS       +4.3      +13.3
func   TT       +118.0    +12.3
func   FF       +178.4    +8.8
shift  SS       +4,594    +13.3
shift  TT       +4,734    +12.3
shift  FF       +4,804    +8.8
====== ======== ========= ==========

The port-buffer miss of run 9 is gone: every port that switches meets a
buffer. Routing passed (the router's checker, opens, shorts and the M7
top layer). DRC had not ended when this record was committed, with 46 of
its windows done; its result goes into the next record.

6 Gate-level runs and DRC markers (run 11)
==========================================

The gate-level check alone on the layout of run 10, at eight cores,
passed every one of its 88 runs on both netlists in 28 minutes, so the
check fits a whole run and needs no shorter bench::

  FAIL  gatesim      22 of 23 items passed, 1685 s
          fail pending/*: nothing fails under the pending row spr:gatesim: remove the row

The only failing item was the pending row itself, which is now removed.

The DRC markers of section 4 were read from the raw window reports of the
stopped run. Each lies within 40 nm of the cut line of its window, in the
margin that the sign-off command clips away before it counts: a via pad
or a cell-edge gate cut that lies at the cut line loses the wire or the
gate that completes it. A check of the same seven rules over the whole
uncut GDS of run 10, in 40 um tiles, found no marker. No flow change was
made for them.
