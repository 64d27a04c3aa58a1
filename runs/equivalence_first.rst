.. ===========================================================================
.. equivalence_first.rst  placed netlist against the RTL
.. ===========================================================================

=============================
Placed netlist against RTL
=============================

1 Result
========

The equivalence tool proved the placed netlist of run 4, with its scan
swap, chains, lockup latch, port buffers and repairs, equal to the RTL with
``scan_en`` held at 0 and the scan outputs taken off both designs. The
registers were matched freely rather than one to one, and the proof starts
from both resets asserted together. The proof took about one minute on
149,192 placed cells. The tool's verdict line is kept with the tool notes
in ``tools/``.

2 Runs before
=============

Two runs before it did not end in a proof. The changes between them are
listed below.

=== ======================================= ==================================== ========================
Run Job                                     Outcome                              Change that followed
=== ======================================= ==================================== ========================
1   Synthesis stages as hints, no reset,    Stopped by hand after 9 minutes      Register hints written
    x of the RTL kept as x                                                       by synthesis in place of
                                                                                 the stages
2   Hints, no reset, x of the RTL taken     No answer after 17 minutes: no       Both resets named, held
    as any value                            relation between the registers was   for 4 ticks
                                            found
3   Hints, resets named                     Proved equal, 1 minute
=== ======================================= ==================================== ========================

Synthesis gates clocks, so the stages alone do not tell the equivalence
tool which registers moved behind a gate, and the hints do. Without a
reset the candidate may start in states that the RTL never reaches, such
as the codes of the engines' sequencers.

The reference reads past the end of two nine-entry arrays in
``spr_decision``, which synthesis reports, so the job takes an x of the
RTL as any value. Glitches on clocks and resets are not looked for, since
there are two clocks.
