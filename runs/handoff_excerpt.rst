.. ===========================================================================
.. handoff_excerpt.rst  excerpts of the hand-off views
.. ===========================================================================

.. Written by scripts/handoff_excerpt.py (make handoff-excerpt) from the
   views in build/handoff. Write it again rather than editing it.

=================================
Excerpts of the hand-off views
=================================

1 Closed database
=================

Views in ``build/handoff/closed``.

1.1 Vt mix
----------

::

  database build/flow/layout
  vt mix of 6_final.odb
    flavour    cells    share
    RVT      115212    77.4%
    LVT       25410    17.1%
    SLVT       8284     5.6%
    all      148906
  vt mix: passed

1.2 View check
--------------

::

  check: func.sdc           2 clocks on axi_clk, clk, 1340 input and 876 output delays, 3372 lines read back
  check: spr_func_slow.lib  1113 pins, clocks axi_clk, clk, area 34658.508 um2, 0.63 V 100.0 C
  check: spr_func_typ.lib   1113 pins, clocks axi_clk, clk, area 34658.508 um2, 0.70 V 25.0 C
  check: spr_func_fast.lib  1113 pins, clocks axi_clk, clk, area 34658.508 um2, 0.77 V 0.0 C
  check: spr.lef            1115 pins, 321.030 x 201.420 um
  check views: passed in func mode
  check: shift.sdc          2 clocks on axi_clk, clk, 1340 input and 876 output delays, 3355 lines read back
  check views: passed in shift mode

1.3 LEF
-------

::

  MACRO spr
    FOREIGN spr 0 0 ;
    CLASS BLOCK ;
    SIZE 321.03 BY 201.42 ;
    (1115 PIN groups, OBS on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9)

1.4 Liberty
-----------

::

  library (spr_func_slow) {
    capacitive_load_unit (1,fF);
    time_unit : "1ps";
    nom_temperature : 100.0;
    nom_voltage : 0.63;
    cell ("spr") {
      area : 34658.509;
      is_macro_cell : true;
      timing_model_type : extracted;

::

  library (spr_func_typ) {
    capacitive_load_unit (1,fF);
    time_unit : "1ps";
    nom_temperature : 25.0;
    nom_voltage : 0.70;
    cell ("spr") {
      area : 34658.509;
      is_macro_cell : true;
      timing_model_type : extracted;

::

  library (spr_func_fast) {
    capacitive_load_unit (1,fF);
    time_unit : "1ps";
    nom_temperature : 0.0;
    nom_voltage : 0.77;
    cell ("spr") {
      area : 34658.509;
      is_macro_cell : true;
      timing_model_type : extracted;

1.5 SPEF
--------

The three corners' files begin alike.

::

  *SPEF "ieee 1481-1999"
  *DESIGN "spr"
  *DATE ""
  *VENDOR ""
  *DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
  *DIVIDER /
  *DELIMITER :
  *BUS_DELIMITER []
  *T_UNIT 1 NS
  *C_UNIT 1 PF
  *R_UNIT 1 OHM
  *L_UNIT 1 HENRY

1.6 SDC
-------

::

  # func mode constraints of spr, standing alone, from build/flow/layout
  # Created by write_sdc
  current_design spr
  # Timing Constraints
  create_clock -name clk -period 889.0000 [get_ports {clk}]
  set_clock_uncertainty -setup 27.0000 clk
  set_clock_uncertainty -hold 8.0000 clk
  set_propagated_clock [get_clocks {clk}]
  create_clock -name axi_clk -period 1778.0000 [get_ports {axi_clk}]
  set_clock_uncertainty -setup 27.0000 axi_clk
  set_clock_uncertainty -hold 8.0000 axi_clk
  set_propagated_clock [get_clocks {axi_clk}]
  set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -rise_to [get_clocks {clk}]  -hold 28.0000
  set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -rise_to [get_clocks {clk}]  -setup 47.0000

::

  # shift mode constraints of spr, standing alone, from build/flow/layout
  # Created by write_sdc
  current_design spr
  # Timing Constraints
  create_clock -name clk -period 10000.0000 [get_ports {clk}]
  set_clock_uncertainty -setup 27.0000 clk
  set_clock_uncertainty -hold 8.0000 clk
  set_propagated_clock [get_clocks {clk}]
  create_clock -name axi_clk -period 10000.0000 [get_ports {axi_clk}]
  set_clock_uncertainty -setup 27.0000 axi_clk
  set_clock_uncertainty -hold 8.0000 axi_clk
  set_propagated_clock [get_clocks {axi_clk}]
  set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_engine[3].u_engine.u_window.fill_q[5][10][9]$_DFFE_PP_/CLK}] [get_ports {is_data[0]}]
  set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_engine[3].u_engine.u_window.fill_q[5][10][9]$_DFFE_PP_/CLK}] [get_ports {is_data[0]}]

2 ECO database
==============

Views in ``build/handoff/eco``.

2.1 Vt mix
----------

::

  database build/eco
  vt mix of 6_final.odb
    flavour    cells    share
    RVT      122937    82.6%
    LVT       21399    14.4%
    SLVT       4570     3.1%
    all      148906
  vt mix: passed with the RVT floor

2.2 View check
--------------

::

  check: func.sdc           2 clocks on axi_clk, clk, 1340 input and 876 output delays, 3372 lines read back
  check: spr_func_slow.lib  1113 pins, clocks axi_clk, clk, area 34658.508 um2, 0.63 V 100.0 C
  check: spr_func_typ.lib   1113 pins, clocks axi_clk, clk, area 34658.508 um2, 0.70 V 25.0 C
  check: spr_func_fast.lib  1113 pins, clocks axi_clk, clk, area 34658.508 um2, 0.77 V 0.0 C
  check: spr.lef            1115 pins, 321.030 x 201.420 um
  check views: passed in func mode
  check: shift.sdc          2 clocks on axi_clk, clk, 1340 input and 876 output delays, 3355 lines read back
  check views: passed in shift mode

2.3 LEF
-------

::

  MACRO spr
    FOREIGN spr 0 0 ;
    CLASS BLOCK ;
    SIZE 321.03 BY 201.42 ;
    (1115 PIN groups, OBS on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9)

2.4 Liberty
-----------

::

  library (spr_func_slow) {
    capacitive_load_unit (1,fF);
    time_unit : "1ps";
    nom_temperature : 100.0;
    nom_voltage : 0.63;
    cell ("spr") {
      area : 34658.509;
      is_macro_cell : true;
      timing_model_type : extracted;

::

  library (spr_func_typ) {
    capacitive_load_unit (1,fF);
    time_unit : "1ps";
    nom_temperature : 25.0;
    nom_voltage : 0.70;
    cell ("spr") {
      area : 34658.509;
      is_macro_cell : true;
      timing_model_type : extracted;

::

  library (spr_func_fast) {
    capacitive_load_unit (1,fF);
    time_unit : "1ps";
    nom_temperature : 0.0;
    nom_voltage : 0.77;
    cell ("spr") {
      area : 34658.509;
      is_macro_cell : true;
      timing_model_type : extracted;

2.5 SPEF
--------

The three corners' files begin alike.

::

  *SPEF "ieee 1481-1999"
  *DESIGN "spr"
  *DATE ""
  *VENDOR ""
  *DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
  *DIVIDER /
  *DELIMITER :
  *BUS_DELIMITER []
  *T_UNIT 1 NS
  *C_UNIT 1 PF
  *R_UNIT 1 OHM
  *L_UNIT 1 HENRY

2.6 SDC
-------

::

  # func mode constraints of spr, standing alone, from build/eco
  # Created by write_sdc
  current_design spr
  # Timing Constraints
  create_clock -name clk -period 889.0000 [get_ports {clk}]
  set_clock_uncertainty -setup 27.0000 clk
  set_clock_uncertainty -hold 8.0000 clk
  set_propagated_clock [get_clocks {clk}]
  create_clock -name axi_clk -period 1778.0000 [get_ports {axi_clk}]
  set_clock_uncertainty -setup 27.0000 axi_clk
  set_clock_uncertainty -hold 8.0000 axi_clk
  set_propagated_clock [get_clocks {axi_clk}]
  set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -rise_to [get_clocks {clk}]  -hold 28.0000
  set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -rise_to [get_clocks {clk}]  -setup 47.0000

::

  # shift mode constraints of spr, standing alone, from build/eco
  # Created by write_sdc
  current_design spr
  # Timing Constraints
  create_clock -name clk -period 10000.0000 [get_ports {clk}]
  set_clock_uncertainty -setup 27.0000 clk
  set_clock_uncertainty -hold 8.0000 clk
  set_propagated_clock [get_clocks {clk}]
  create_clock -name axi_clk -period 10000.0000 [get_ports {axi_clk}]
  set_clock_uncertainty -setup 27.0000 axi_clk
  set_clock_uncertainty -hold 8.0000 axi_clk
  set_propagated_clock [get_clocks {axi_clk}]
  set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_engine[3].u_engine.u_window.fill_q[5][10][9]$_DFFE_PP_/CLK}] [get_ports {is_data[0]}]
  set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_engine[3].u_engine.u_window.fill_q[5][10][9]$_DFFE_PP_/CLK}] [get_ports {is_data[0]}]
