.. ===========================================================================
.. handoff.rst  hand-off views of the closed and ECO databases
.. ===========================================================================

==========================
Hand-off views of spr
==========================

1 Views
=======

The block is handed over twice, from the closed database and from the
leakage-recovery ECO, which is the product. ``make handoff`` builds both
sets of views. ``make handoff-closed`` builds the closed one from
``build/flow/layout`` into ``build/handoff/closed``, and ``make
handoff-eco`` the ECO's from ``build/eco`` into ``build/handoff/eco``.
The ECO's set depends on ``build/eco/6_final.gds``, which the ECO's own
rule writes. Each set is made by a make call of its own with the database
folder in ``DATABASE`` and the view folder in ``VIEWS``, running two
sessions side by side (``HANDOFF_JOBS``) at ``THREADS`` each.

The files of one set are listed below. None of them is committed.

============================== ======================================= ============================
File                           Contents                                Written by
============================== ======================================= ============================
``spr.gds``                    Routed block with the kit's cells       Copy of ``6_final.gds``
``spr.v``                      Routed netlist with scan                Copy of ``6_final.v``
``spr.lef``                    Abstract: outline, pins, every used     ``flow/handoff_lef.tcl``
                               layer blocked over the die
``spr_func_C.lib``             ``func`` timing view at corner C        ``flow/handoff.tcl``, one
                                                                       session a corner
``spr_C.spef``                 Extracted parasitics at corner C        The same session
``func.sdc``, ``shift.sdc``    Constraints of each mode, standing      ``flow/handoff_sdc.tcl``,
                               alone                                   one session a mode
``vt_mix.txt``                 Cells by threshold flavour              ``scripts/vt_mix.tcl``
``check.txt``                  Result of the view check                ``scripts/check_views.tcl``
============================== ======================================= ============================

C is one of slow, typ and fast. The Vt-mix report of the ECO adds the RVT
floor of 30% to the SLVT ceiling of 35%, and either failing fails the set.

2 Timing views
==============

Each corner's view is written in a session that loads that corner alone,
because with several corners loaded a view takes the slow corner's clock
to output. The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C). The typical corner is a third entry of the corner selection
in ``flow/setup.tcl``, loaded only where a session names it, so the flow's
default of slow and fast is unchanged. The SRAM views are typical only at
every corner.

The views are written from the ``func`` constraints without their
``set_driving_cell`` lines, since the model would count the driving cell
into every arc from an input, and the chip sets its own drivers. The
constraints' derates stay in. A slow view written once without them
showed that they reach the input checks and the minimum period, but not
the clock tree or clock-to-output arcs, as the table below gives for the
first entry of each table (zero input slew).

================================= ============ ===============
Arc of the slow view              Derated      Not derated
================================= ============ ===============
``is_valid`` setup to ``clk``     19.34 ps     -10.46 ps
``is_valid`` hold to ``clk``      231.09 ps    204.71 ps
``clk`` minimum period            882.72 ps    835.13 ps
``clk`` late clock tree path      385.18 ps    385.18 ps
``md_valid`` from ``clk``         628.66 ps    628.66 ps
================================= ============ ===============

Chip timing that derates the block's cell again therefore counts the
block's 5% twice on its input checks and minimum period, and on nothing else.

No shift-mode view is written. A shift view at the fast corner, written
once in a session like the corner sessions from ``constraints/shift.sdc``,
was compared pin by pin with the functional view. Of the 1,113 signal
pins, only ``clk`` and ``axi_clk`` differed: the minimum pulse width of
``clk`` by 0.61 ps and the minimum periods by under 0.001 ps. Holding
``scan_en`` at 1 changes no arc. In the cell library the scan flops' data
checks hold only with ``SE`` low and their scan checks only with ``SE``
high, but the timer keeps both under either value of ``scan_en``, as the
scan checks of ``scan_in`` in the functional view show. That view already
carries the shift paths at the ports: setup and hold of all 16
``scan_in`` bits (bit 15 to ``axi_clk``, the others to ``clk``) and clock
to output of all 16 ``scan_out`` bits. The 10 ns shift clock changes no
arc either. ``scan_en`` itself has no arc in either mode, because both
modes hold it by case analysis.

The other 34 signal pins without an arc are those that the sign-off
configuration lists: ``is_data[63:54]`` and the two low address bits of
each AXI channel, which nothing reads, and ``ref_req_data[47:28]``, which
are constant.

3 Parasitics and constraints
============================

The kit has one set of extraction rules, so the three SPEF files of a set
hold the same wires. Each corner's session extracts its own, and the
threaded extraction does not repeat itself exactly. Between two files of
the closed set, about 3,000 of 7.3 million lines differ in how a coupling
is split between nodes, and the total capacitance of every one of the
163,265 nets agrees to within 8 parts per million.

The standalone constraints of a mode are written by the timer after it has
read the mode's own SDC in the routed block, with the slow and the fast
corner loaded and the clock trees propagated. The port budgets then carry
the register whose clock arrival is nearest the mean at both corners as
their reference pin, and the clocks are set propagated. The timer names
the slow library in each ``set_driving_cell``, which a session at another
corner would not find, so the copy leaves the library out, as the mode's
own SDC does. Nothing in the file refers to a file outside the hand-off.

4 View check
============

``scripts/check_views.tcl`` runs once for each mode, in a fresh session on
the routed block, and ``check.txt`` of a set is written only if both runs
pass, so a bad view fails ``make handoff``. Its checks are listed below.

=================== =============================================================
View                Held to the routed block
=================== =============================================================
Constraints         Read alone in a session that has sourced nothing else. The
                    timer writes them again, and every line must match its own
                    writing of the mode's SDC in the routed block. Every port
                    delay must have a reference pin. No ``source`` line.
Liberty, per corner Library of a known corner at that corner's voltage and
                    temperature. Cell ``spr`` with exactly the block's signal
                    pins and directions, clock pins exactly the sources of the
                    mode's clocks, pins ``VDD`` and ``VSS`` as primary power and
                    ground, and the area of the block's cells to 0.01 um2.
LEF                 Macro ``spr`` of class ``BLOCK`` and the die's size. Exactly
                    the block's pins, with their directions, supply use and the
                    place of each signal pin.
=================== =============================================================

The area in the Liberty views is the sum of the cells' Liberty areas,
SRAMs included (35,446.8 um2 on the databases of runs 15 and 16). The footprint, 321.462 by 201.690 um
(64,836.7 um2), is in the LEF.

``make handoff-fault`` shows the check failing. It copies the closed set
with the pin ``md_valid`` removed from the typical Liberty view, the pin
``scan_out[3]`` removed from the LEF and the ``-max`` input delay of
``md_ready`` removed from ``func.sdc`` (``scripts/drop_view_pin.py`` and a
``grep``), runs the check on the copy, and passes only if the check fails
on all three. Its output on the closed set of the earlier layout of run
12, with the pin names of the constraint lines shortened, is given below.
On the closed set of run 15 it failed in the same six places::

  FAIL func.sdc read back lacks: set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {...}] [get_ports {md_ready}]
  FAIL func.sdc read back lacks: set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {...}] [get_ports {md_ready}]
  FAIL func.sdc read back adds: set_input_delay 0.0000 -clock [get_clocks {clk}] -fall -min -add_delay -reference_pin [get_pins {...}] [get_ports {md_ready}]
  FAIL func.sdc read back adds: set_input_delay 0.0000 -clock [get_clocks {clk}] -rise -min -add_delay -reference_pin [get_pins {...}] [get_ports {md_ready}]
  check: func.sdc           2 clocks on axi_clk, clk, 1340 input and 876 output delays, 3372 lines read back
  check: spr_func_slow.lib  1113 pins, clocks axi_clk, clk, area 35229.605 um2, 0.63 V 100.0 C
  FAIL spr_func_typ.lib: block pin md_valid is missing
  check: spr_func_typ.lib   1112 pins, clocks axi_clk, clk, area 35229.605 um2, 0.70 V 25.0 C
  check: spr_func_fast.lib  1113 pins, clocks axi_clk, clk, area 35229.605 um2, 0.77 V 0.0 C
  FAIL spr.lef: block pin scan_out[3] is missing
  check: spr.lef            1114 pins, 321.462 x 201.690 um
  check views: failed, 6 faults in func mode
  handoff-fault: the check failed on all three faults, as it must

5 Runs
======

Both sets were built from copies of the closed database of 20 December
(153,186 cells and 7 SRAMs). The ECO's database did not exist yet, so its
set was built from a second copy of the closed database in ``build/eco``,
only to run the rule. Its figures are those of the closed database and say
nothing of the ECO. The run times below are from two runs each of ``make
handoff-closed`` and ``make handoff-eco`` from an empty ``build/handoff``,
with ``THREADS=4`` and two sessions side by side, on a machine that other
jobs kept at a load of about 14. A second ``make handoff`` found every
view up to date and ran nothing.

============= ============ ================================
Set           Wall time    Largest session
============= ============ ================================
Closed        85, 100 s    2.1 GB
ECO stand-in  79, 69 s     2.2 GB
============= ============ ================================

Both sets were then built again in the clone of run 15, from its closed
database and from the ECO database of run 16, by one ``make handoff`` with
``THREADS=4`` in 1 minute 57 seconds. Both checks passed, and ``make
handoff-fault`` failed on its three faults as before. The excerpts of
both sets (Vt mix, the check, and the headers of the LEF, Liberty, SPEF
and SDC files) are in ``handoff_excerpt.rst``, written by ``make
handoff-excerpt`` from those views. The Vt mix of the two databases is
given below.

======== ================== ==================
Flavour  Closed (run 15)    ECO (run 16)
======== ================== ==================
RVT      119,792 (75.6%)    130,236 (82.2%)
LVT      29,680 (18.7%)     23,362 (14.7%)
SLVT     9,058 (5.7%)       4,932 (3.1%)
All      158,530            158,530
======== ================== ==================

The views of release 1.1 (run 45) were built by one ``make handoff``
with ``THREADS=4`` and two sessions side by side, in 3 minutes 21
seconds, from the flow of commit ecfbbfa rebuilt at eight threads (the
same 149,268 cells and 25,686.7 um2 as run 38). A whole sign-off run
shared the machine. Both checks passed, ``make handoff-fault`` failed on
its three faults as it must, and ``handoff_excerpt.rst`` now
holds the excerpts of these views. The Vt mix of the two databases of
release 1.1 is given below.

======== ================== ==================
Flavour  Closed (run 45)    ECO (run 45)
======== ================== ==================
RVT      115,298 (77.2%)    123,732 (82.9%)
LVT      26,597 (17.8%)     21,590 (14.5%)
SLVT     7,373 (4.9%)       3,946 (2.6%)
All      149,268            149,268
======== ================== ==================

The Liberty views give the block an area of 34,630.4 um2 against
35,446.8 um2 in release 1.0; the outline, pins and abstract are
unchanged.

The views of the current layout, with the reset mend (run 56), were built
by one ``make eco`` and one ``make handoff`` at ``THREADS=8`` on a new
machine, in 8 minutes 23 seconds from an empty build folder to the ECO's
views, while a whole sign-off run shared the machine. The flow rebuilt
the DEF of run 49 byte for byte. Both checks passed, ``make
handoff-fault`` failed on its three faults as it must, and
``handoff_excerpt.rst`` now holds the excerpts of these views. The
abstract is 321.030 x 201.420 um, since the floorplan sizes the outline
from the mended netlist, and the Liberty views give an area of 34,658.5
um2. The Vt mix of the two databases is given below.

======== ================== ==================
Flavour  Closed (run 56)    ECO (run 56)
======== ================== ==================
RVT      115,212 (77.4%)    122,937 (82.6%)
LVT      25,410 (17.1%)     21,399 (14.4%)
SLVT     8,284 (5.6%)       4,570 (3.1%)
All      148,906            148,906
======== ================== ==================

6 Not checked
=============

The following was not run:

- The views in a chip-level design: no top read the LEF and Liberty views
  together or timed the block through them against flat timing.
- The GDS and the netlist, which are copies of the database's files and
  are not compared with the LEF or the views.
- The sign-off command on the hand-off files.
- The sign-off command's whole run on the ECO database of the views of
  run 45. The ECO database of the current layout had its whole run in
  run 50, which ended on the goals alone (``reset_domains.rst``).
