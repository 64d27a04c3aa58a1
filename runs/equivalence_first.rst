.. ===========================================================================
.. equivalence_first.rst  placed netlist against the RTL
.. ===========================================================================

=============================
Placed netlist against RTL
=============================

1 Result
========

eqcheck proved the placed netlist of run 4, with its scan swap, chains,
lockup latch, port buffers and repairs, equal to the RTL with ``scan_en``
held at 0 and the scan outputs taken off both designs::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
  of mode replace, with registers free (not paired one to one), assuming
  inputs held at constants: scan_en=0; the run starts from a reset ...
  rst_n=0, axi_rst_n=0, all at once; golden_x: dont_care

The proof took about one minute on 149,192 placed cells.

2 Runs before
=============

Two runs before it did not end in a proof. The changes between them are
listed below.

=== ======================================= ==================================== ========================
Run Job                                     Outcome                              Change that followed
=== ======================================= ==================================== ========================
1   Synthesis stages as hints, no reset,    Stopped by hand after 9 minutes      Hints of ``write_hints``
    ``golden_x: free``                                                           in place of the stages
2   Hints, no reset, ``golden_x:            INCONCLUSIVE (exit 2) after 17       Both resets named, held
    dont_care``                             minutes: no relation between the     for 4 ticks
                                            registers was found
3   Hints, resets named                     EQUIVALENT (exit 0), 1 minute
=== ======================================= ==================================== ========================

Synthesis gates clocks, so the stages alone do not tell eqcheck which
registers moved behind a gate, and the hints do. Without a reset the
candidate may start in states that the RTL never reaches, such as the
codes of the engines' sequencers.

The reference reads past the end of two nine-entry arrays in
``spr_decision`` (x in the findings of ``gatesyn ref``), so the job takes
an x of the RTL as any value. Glitches on clocks and resets are not looked
for (``control_rule: off``), since there are two clocks.
