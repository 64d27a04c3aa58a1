.. ===========================================================================
.. mutants.rst  survivors of the default mutant draw
.. ===========================================================================

====================
Surviving mutants
====================

1 Survivors
===========

The mutant check of the sign-off command, with its default draw, left
seven mutants that no run of the top-level testbench failed. Each was
applied by hand to a scratch copy of the RTL, the bench was built as the
bench script builds it (Verilator, ``--binary --timing``), and all eleven
runs were made with ``+verilator+rand+reset+1``, as the check makes them.
Every run passed with every mutant, as it does without one.

None of the seven can change a port in two-state simulation, so the bench
is unchanged. The survivors and the reason for each are listed below.

====== ============================== ========================================
Mutant Change                          Why no run fails
====== ============================== ========================================
8      ``mvp_valid`` held high in the  The entry of the latest predicted tag
       reorder entry's index write     is rewritten with the index it holds
10     ``~line_ready_q`` held high in  The above-line pair is read twice with
       the above-line read pick        the same result, which costs cycles
13     Bank 2 enabled in every slot    Idle-slot writes land on the last word
                                       written or on a word not yet readable
27     Reset value 2 instead of 0 in   Every stage is reloaded before its
       an SATD candidate tag stage     valid can rise
91     Pair word written in cycles     The slot holds the right word at the
       without a push, not at a push   push, and the queue is never full
100    ``row_q3`` of engine 3 loaded   The register is read only with the
       on every edge                   valid that follows its load
105    Intake ``row_q`` loaded in      Row numbers shift by a constant after
       cycles without an acceptance    reset and are used only as differences
====== ============================== ========================================

2 Reasons
=========

Mutant 8 (``spr_result.sv`` line 95). The predictor changes ``mvp_tag``
and ``mvp_index`` together, in the step that ends a prediction, and raises
``mvp_valid`` one cycle later. With the valid held high, the reorder entry
of the latest predicted tag is written in every cycle with the index it
already holds. Every unit is predicted before its engine can finish it, so
its own index is in the entry before its result is loaded. After a reset
the stale tag is rewritten only until the first prediction, which comes
before any result.

Mutant 10 (``spr_predictor.sv`` line 166). The read pick uses the
registered candidates, which still show an engine for one cycle after its
read has ended, and the mutant then reads the same two entries again. The
word cannot change in between, because its next writer is a bottom-row
unit that waits for the reader's own final vector, and the engine cannot
take a new unit, which comes only after its quarter-pel reads. The repeat
holds the above-line port for a few cycles and can delay another engine's
read. The edges run ends 6 cycles later (242,003 against 241,997
cycles) and the workload's ``ctu_cycles`` stays 4,515. No cycle count that
this changes is specified.

Mutant 13 (``spr_ref_banks.sv`` line 73). With its enable always high,
bank 2 writes the pending word of the fetch in every slot that its owner
leaves idle, also while ``wr_valid`` is low. The pending register holds
either the word written last, with the same data, or the beat that the
fetch is waiting for, which is captured while ``ref_rsp_ready`` is high
and ``ref_rsp_valid`` low. That beat's address lies in the footprint being
filled, which no engine reads before all 64 words are written, and the
real beat overwrites it. After a core reset the stale word is rewritten
only until the first beat for bank 2 is captured, before any footprint is
complete. The extra enabled cycles cost power only.

Mutant 27 (``spr_satd.sv`` line 47). Only the reset value of a candidate
tag stage changes. Every stage is loaded from the one before at each edge,
and a tag is used only with its stage's valid, which resets to zero and
travels with it. The hand-applied version changes every stage of every
engine.

Mutant 91 (``spr_predictor.sv`` line 93). The pair word is written in
every cycle without a push instead of at the push. ``unit_x_q`` is loaded
at the end of the check stage and held through the place stage, which
never pushes, so the slot already holds the right word when the push moves
the write pointer on. The write lands on a live entry only when all eight
entries are in use. A pair is pushed by a bottom-row unit and leaves once
that unit is final, and results leave in order, so every queued pair
belongs to a unit in flight. At most one unit in four pushes a pair (in a
picture one unit wide), which bounds the queue at four or five entries.
The largest occupancy in the eleven runs was 3.

Mutant 100 (``spr_satd.sv`` line 104). ``row_q3`` is loaded on every edge
of the gated clock instead of only after a valid row. It is read only in
cycles with ``valid_q[3]``, which follows ``valid_q[2]`` by one edge, so
the value read is the same. The hand-applied version changes every
engine.

Mutant 105 (``spr_intake.sv`` line 404). ``row_q`` takes ``unit_row_q`` in
every cycle without an acceptance instead of at the acceptance.
``unit_row_q`` changes only in the check stage, so ``row_q`` holds the
same value whenever the check stage reads it. After a reset, ``row_q``
takes the ``unit_row_q`` left from before the reset, or its power-up
value, instead of zero. Every CTU-row number is then offset by one
constant, and rows are only compared as differences (the above-line
finality test and the pair queue), so no port changes.

In four states the power-up value is unknown, every row number becomes
unknown and the first above-line read never starts. The workload, edges
and pictures runs in the four-state simulator then stop on the watchdog,
for example in the workload run:

.. code-block:: text

   ERROR watchdog: no transfer for 40001 cycles, 64 of 256 results in, descriptor 80, row 1536 at 53317331

The other eight four-state runs pass, and with ``unit_row_q`` given a
known start value in the scratch copy the workload run passes again. The
mutant check simulates in two states, so it still reports 105 as a
survivor.

3 Comparisons
=============

To back the reasons, each mutated register was kept beside the real one
in a scratch copy of the unmutated RTL and compared wherever the design
reads it, over all eleven runs with random initial values
(``+verilator+rand+reset+2``). The repeated reads of mutant 10 were
compared inside the mutant itself. Each comparison was seen to fail when
its shadow register was made wrong on purpose (the lambdas run gave 44 of
44 result loads different for mutant 8 and 6,052 of 9,180 bank reads for
mutant 13). The counts are given below.

====== ====================================== ============ ===========
Mutant Compared                               Comparisons  Differences
====== ====================================== ============ ===========
8      Reorder entry at each result load      1,631        0
10     Entry of each repeated above-line read 352          0
13     Bank 2 word at each owner read         345,196      0
27     Stage 5 tag with its valid             444,471      0
91     Queue head word while not empty        481,353      0
100    ``row_q3`` with ``valid_q[3]``         1,777,936    0
105    Row offset at each acceptance          1,677        0
====== ====================================== ============ ===========

Mutant 13 made 183,764 writes in idle slots with ``wr_valid`` low, none of
which changed a word before it was read. No engine took a unit while an
above-line read was under way in mutant 10.

4 Runs
======

The results of the eleven top-level runs with each mutant are given below.

====== ============================ ==============================
Mutant Two-state runs (Verilator)   Four-state runs
====== ============================ ==============================
8      11 of 11 pass                11 of 11 pass
10     11 of 11 pass                11 of 11 pass
13     11 of 11 pass                11 of 11 pass
27     11 of 11 pass                11 of 11 pass
91     11 of 11 pass                11 of 11 pass
100    11 of 11 pass                11 of 11 pass
105    11 of 11 pass                8 of 11 pass (workload, edges
                                    and pictures stop)
====== ============================ ==============================

The bench script on the unchanged tree gave 13 passed and 0 failed, with
the eleven top-level runs taking 9.8 s together. The mutant check itself
was not run again, since no run changed.

The table above was made with the testbench from before the checks of
section 5, which change the backpressure and lambdas runs.

5 A fault outside the draw
==========================

The one-line fault below, in the load condition of the result link's
output register, passed every run of the testbench, in CI among them,
until the checks of this section were added (run 59).

.. code-block:: text

   rtl/spr_result.sv, line 118
   as built:  assign load     = entry_done_q[head] & (~valid_q | md_ready);
   fault:     assign load     = entry_done_q[head] & (~valid_q & md_ready);

With the fault the output register is loaded only in a cycle where it is
empty and ``md_ready`` is high. Two things change at the ports of spr:
``md_valid`` no longer rises while ``md_ready`` is low, and after every
transfer ``md_valid`` is low for at least one cycle, so results leave on
every other edge at most. The result words and their order do not change.
No partner in the runs waited for ``md_valid`` before raising
``md_ready``, and no run looked at the spacing of the results, so every
run passed. Interface section 1 states both behaviours, and two runs now
check them:

* Lambdas run: the mode-decision partner raises ``md_ready`` only after it
  sees ``md_valid`` high, and lowers it after each transfer. If
  ``md_valid`` waits for ``md_ready``, no result leaves and the run stops
  on the watchdog.
* Backpressure runs: after the long ``md_ready`` low that fills the block,
  ``md_ready`` stays low for 10,000 more cycles, so that every unit in
  flight is done, and is then held high. The results that were waiting
  must leave on as many consecutive edges. The testbench reads only the
  ports; a probe of the reorder entries in a scratch copy found the last
  unit done at most 2,587 cycles after the point where the wait starts,
  over seeds 1 to 40 of the backpressure run.

The fault was applied to a scratch copy of the RTL and the three runs
were made in Verilator (built as the bench script builds it, with
``+verilator+rand+reset+1``) and in the four-state simulator:

=========================== ========= =========================================
Run                         Without   With the fault, in both simulators
=========================== ========= =========================================
backpressure, seed 1        pass      fail: ``md_valid low with md_ready high
                                      after 0 of 16 waiting results``
backpressure, seed 2        pass      fail: the same, 0 of 16
lambdas, seed 3             pass      fail: ``watchdog: no transfer for 40001
                                      cycles, 0 of 44 results in``
=========================== ========= =========================================

The backpressure runs fail at the first result, because with the fault
the output register was still empty when ``md_ready`` rose. To see the
consecutive-edge check fail on the spacing alone, a second scratch fault
kept the load under ``md_ready`` low and dropped the load at a transfer
(``entry_done_q[head] & ~valid_q``): both backpressure runs then failed
after 1 of 16 results, and the lambdas run passed.

Without a fault, the bench script gave 13 passed and 0 failed, with the
eleven top-level runs taking 11.5 s together (9.8 s before), and the
four-state simulator passed all 13 runs (``make bench-four-state``).
