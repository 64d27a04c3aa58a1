.. ===========================================================================
.. design_review.rst  review findings of the plan and their tests
.. ===========================================================================

=====================================
Elecampane-SPR design review record
=====================================

1 Scope
=======

The architecture plan was reviewed against the requirements before design
work, by readers who had no part in it. Each finding below gives a case
that failed on the plan, the severity, the fix taken and the test or run
that covers it. Rows R13 to R15 come from a second reading of the plan.
Rows R16 and later cover changes made to the architecture during the
design, which were reviewed in the same way.

The status column says whether the named test exists and passes on the
design of the commit that last changed this table. "Open" means that the
check has not yet passed in a whole sign-off run. The edges run takes the
720-wide picture to 144 rows (405 units) instead of 480, to keep all runs
within the bench's time budget; the right edge and the odd width are
covered, and the height adds nothing that the 64x256 picture does not.

2 Findings
==========

The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 25 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A unit at x0 = 64 with a zero vector read as two 8-column halves
       needs 72 reads per candidate against 64 owned slots, and the
       original buffer a word every two cycles.
     - Serious
     - Full 16-sample rows, one fixed read sequence per candidate (at most
       52 words, 13 per bank), rotated column order within a row pair,
       each original row read once per candidate.
     - Engine bench over all 64 alignments and every best half-pel
       position: 64 cycles per candidate, at most 52 bank reads and 16
       original reads; workload ``ctu_cycles``.
     - passes
   * - R2
     - First-free dispatch at four engines gives about 5,080 cycles per
       CTU against 5,000; five engines miss 4,000 with every rule.
     - Serious
     - Fixed dispatch, the n-th unit to engine n mod ``NUM_ENGINES``;
       ``NUM_ENGINES`` 4.
     - Scheduler cycle model at 3, 4 and 5 engines; workload run printing
       ``ctu_cycles`` on a picture of two CTU rows.
     - passes
   * - R3
     - The release loop's second cycle would hold the hazard compare,
       AMVP, nine costs, a nine-way minimum and the read address, about
       1.5 ns at SS.
     - Serious
     - No read address depends on the decision; the predictor and costs
       run beside the loop.
     - Engine assertion that a release is followed by the read within the
       loop's three cycles, exercised by the release run; STA shows no
       single-cycle path from status to a read address.
     - passes
   * - R4
     - Reset assertion through plain two-flop synchronizers leaves
       ``is_ready`` high for three edges into reset, and ``BVALID`` up to
       5.3 ns into ``axi_rst_n``.
     - Serious
     - Synchronizers that assert asynchronously and release on the second
       edge; every valid and ready gated by the synchronized reset.
     - Resets run: each reset alone at random phases, a 400 ps pulse, an
       assertion that no valid or ready is high while its reset is low, an
       access in the first cycle after each reset.
     - passes
   * - R5
     - Lambda changed between pictures while units of the earlier picture
       are in flight changes their choice.
     - Serious
     - Two shadow sets, a set index per unit, reload only when the set is
       free.
     - Lambdas run: three pictures back to back with different lambdas and
       a LAMBDA write at the edge of a first-unit acceptance.
     - passes
   * - R6
     - A core reset with fetches outstanding misaligns every later
       footprint.
     - Serious
     - The core reset resets the link partners too, and the fabric has no
       beats outstanding at release; stated in the interface.
     - Resets run with at least 512 return beats outstanding; the pictures
       after the reset match the model.
     - passes
   * - R7
     - Engine columns between the macros gave two engines 85% density
       before clock tree and repair.
     - Serious
     - Engine columns run the full core height; shared logic in bands
       north and south of the macro row.
     - Per-region density after global placement, at or under about 60%
       in the engine columns; global route without overflow.
     - passes
   * - R8
     - The above-line macro had no legal place in a 40 um north band.
     - Moderate
     - Macro row about 12 um above the south edge and a core sized with
       scan flops and taps.
     - Floorplan check and the early sign-off run on the placed design.
     - passes
   * - R9
     - A row-parity original map put 256 extra nets across the bank row.
     - Moderate
     - Engines 0 and 1 use O0, engines 2 and 3 use O1.
     - Engine and buffer address map per the specification; M6 use over
       the bank row from global route.
     - passes
   * - R10
     - A 720-wide picture never writes the pair of unit column 44, and a
       one-CTU-wide picture reads an above-line word before it is written.
     - Moderate
     - Pair write also for the last column; an above-line neighbour is
       final only once the word of the row above is written; vector range
       limited with a defined response.
     - Edges run on 720-wide, 176x144 and 64x256 pictures; range case at
       the limits and one step past.
     - passes
   * - R11
     - The kit's SRAM model ORs a write into the old word.
     - Moderate
     - The project's own macro models, named to sign-off.
     - SRAM wrapper bench writing one address twice with complementary
       data; workload over several CTUs.
     - passes
   * - R12
     - The outline left out scan flops and taps, so the core started at
       55% instead of 53%.
     - Moderate
     - Utilization counts cells after the scan swap, taps and macros.
     - Floorplan check of utilization on the placed, swapped design.
     - passes
   * - R13
     - An eight-row window of intermediates cannot start the next
       candidate while the last output rows drain; a candidate would take
       about 76 cycles and a CTU 5,168.
     - Serious
     - A window of 16 rows, so the next candidate's first eight rows are
       filtered while the current one drains.
     - Engine bench asserting 64 cycles per candidate; workload
       ``ctu_cycles``.
     - passes
   * - R14
     - Skew between the ``clk`` and ``axi_clk`` ports is not bounded, so
       cross-domain hold can fail at the SoC while the block signs off.
     - Moderate
     - A maximum port skew stated in the integration notes and added to
       the inter-clock uncertainty in both directions.
     - Sign-off timing in ``func`` with the inter-clock uncertainty.
     - passes
   * - R15
     - A legal vector of -16,384 refined by -3 wraps to +16,381 in the
       15-bit fields.
     - Moderate
     - Accepted components limited to -16,380 to +16,380; others clamped
       and flagged.
     - Range case at both limits and one step past.
     - passes
   * - R16
     - The plan filled the decision gap with the next unit's integer
       candidate, which doubles the engine's unit state.
     - Moderate
     - Filler dropped; the cycle model shows no wavefront stall at four
       engines and a gap of about 2.3%.
     - Scheduler cycle model; workload ``ctu_cycles``.
     - passes
   * - R17
     - The rate formula multiplied the quarter-sample vector by four again:
       mvx = 8 with predictor 8 gave mvd = 24 and a cost 40 too high at
       lambda 4.0.
     - Moderate
     - The difference is the quarter-sample vector plus the offset minus
       the predictor; ``pred_base`` is vector minus predictor.
     - Every run compares costs bit for bit with the model.
     - passes
   * - R18
     - Waiting for every neighbour in the picture deadlocks: the unit at
       (3, 1) of a CTU would wait for the next CTU's first unit, queued
       behind a unit that waits for it.
     - Moderate
     - A unit waits only for neighbours in the picture that are coded
       earlier, whatever their reference index.
     - Edges and workload runs complete; the control harness checks that
       no unit is released before its neighbours are final.
     - passes
   * - R19
     - A clear of RANGE_ERR lasts two ``clk`` edges and could erase a range
       error set between them.
     - Moderate
     - The flag is set two edges after the transfer, so an error from an
       acceptance at or after the write's edge survives the clear.
     - AXI run: a clear taken at the edge of a clamped unit leaves the flag
       set.
     - passes
   * - R20
     - An above-line progress record by row number or parity reads a stale
       vector in a one-unit-wide picture.
     - Moderate
     - Finality is read from the in-order pair-write queue, with a CTU-row
       sequence number that steps at every row and picture.
     - Edges run on a 64-wide picture of four CTU rows.
     - passes
   * - R21
     - The interface said a write after an AXI reset is taken at the third
       edge, but the slave raises its write readies a cycle after both
       valids.
     - Minor
     - The interface states one edge more for writes, and that a first
       unit just after ``axi_rst_n`` falls may load the old settings.
     - Resets run: first access after each reset at the stated edges.
     - passes

   * - R22
     - The pass-through stage regions span the north halves of both
       strips, 45.8 x 103.7 um each, and the placer keeps all other cells
       out of them: 2% of each box is used while the rest of the core is
       packed around them, and the crossing's repair buffers are drawn
       into the west box.
     - Moderate
     - Each stage is held only during global placement, in a region of
       3.4 um beside its pin group, sized for its registers at 40% of the
       rows; the regions are removed before repair.
     - ``make layout-figures`` on runs 13, 14a and 14 (cells by window,
       crossing in the north band, M6 across the bank row); whole sign-off
       run 15.
     - passes
   * - R23
     - Hold at FF is met by 5.2 ps in the block alone, and chip timing
       that reads the block flat can lose 4 to 6 ps inside it; the flow's
       own hold estimate at FF was up to 5 ps better than the sign-off
       timing of the same layout.
     - Moderate
     - The flow repairs hold to 18 ps, which keeps every path within
       ``clk`` at +14.6 ps or more at FF. The paths under 10 ps start at a
       port, which chip timing times again from the views, or cross
       between the clocks with the 20 ps port-skew allowance.
     - Sign-off timing of run 14 at FF; whole sign-off run 15.
     - passes
   * - R24
     - ``axi_rst_n`` falls a few ps before an ``axi_clk`` edge. The
       synchronous reset of LAMBDA, PIC_WIDTH and the STATUS clear reaches
       some of their flops inside that edge's setup window, so PIC_WIDTH
       can hold 504 or 352 for one cycle, and a first unit accepted then
       refines its whole picture with it. The read values of STATUS and
       the counters were gated by the asynchronous core reset in the same
       way.
     - Serious
     - Registers and read values that the other domain samples reset
       from, or are gated by, a copy of the synchronized reset registered
       on their own clock. BUSY is a register without reset. Interface 5.1
       and 5.2 give the edges.
     - ``make reset-domain``: the reset and AXI runs of the testbench
       with a check that the reset inputs and read values change only at
       a rising edge of their own clock and at the stated edges, and that
       no result, range event or write meets a copy that is still low.
       Resets run: reads across the fall and after the release.
     - passes
   * - R25
     - With R24's fix alone, a write handshake at the first ``axi_clk``
       edge after the fall of ``axi_rst_n`` is dropped at the port but
       written inside, and a first unit accepted before the reset values
       return loads a LAMBDA that was never written.
     - Moderate
     - LAMBDA and PIC_WIDTH take a write at the edge after its handshake,
       through one flop that the AXI reset clears. The one-bit STATUS
       clear sees the reset directly.
     - Resets run: a write held across the fall of ``axi_rst_n`` gets no
       handshake or response and leaves the reset values;
       ``make reset-domain`` checks that the settings hold until the
       second edge.
     - passes
   * - R26
     - The fall of a reset may take up to one period to reach the
       registered copy, so the edge at which the values change on reset
       is not fixed by the setup window alone.
     - Minor
     - Interface 5.1 and 5.2 give the edge as one of two.
     - Resets run at random phases. A zero-delay simulation gives only
       the earlier edge, so the later one is not exercised.
     - passes
