.. ===========================================================================
.. specification.rst  Elecampane-SPR block specification
.. ===========================================================================

=====================================
Elecampane-SPR sub-pel refinement
=====================================

1 Description
=============

Elecampane-SPR (level and top module ``spr``) refines the integer motion
vectors of 16x16 prediction units to quarter-sample precision for the HEVC
encoder core. For each unit it fetches a 24x24 reference footprint from the
memory fabric, interpolates 17 candidate positions with the HEVC 8-tap luma
filters, scores each candidate by 4x4 Hadamard SATD plus a rate term, and
returns the best vector and its cost to mode decision in input order.

The block is implemented flat on ASAP7 at 1.125 GHz (889 ps) with four row
engines and seven SRAM macros. The ports, link formats and registers are
specified in *Elecampane-SPR interface* (``interface.rst``); this document
gives the arithmetic, the data flow, the units and the physical plan.

2 Arithmetic
============

The arithmetic below is bit-exact. The reference model under ``model/``
implements it and is the tie-breaker where this text is unclear.

2.1 Samples and positions
-------------------------

Luma samples are 8-bit unsigned. A unit at unit column ``ux`` and unit row
``uy`` covers samples ``16 ux`` to ``16 ux + 15`` horizontally and likewise
vertically. The integer vector ``(mvx, mvy)`` is given in quarter samples
with the two low bits zero. The integer position of the unit in the
reference picture is ``x0 = 16 ux + (mvx >> 2)`` and ``y0 = 16 uy + (mvy >> 2)``.

A candidate is an offset ``(dx, dy)`` in quarter samples, each in -3 to +3.
Its integer part is ``ix = dx >> 2`` (arithmetic, so -1 or 0) and its phase
is ``fx = dx & 3``; ``iy`` and ``fy`` follow from ``dy`` in the same way.

2.2 Interpolation
-----------------

The filters are the HEVC luma filters, indexed by phase. Phase 0 is the
identity filter scaled by 64, which makes one two-pass form bit-exact for
every phase pair.

The filter taps, applied to samples at offsets -3 to +4, are:

===== ======================================
Phase Taps
===== ======================================
0     0, 0, 0, 64, 0, 0, 0, 0
1     -1, 4, -10, 58, 17, -5, 1, 0
2     -1, 4, -11, 40, 40, -11, 4, -1
3     0, 1, -5, 17, 58, -10, 4, -1
===== ======================================

For output sample ``(c, r)``, with ``c`` and ``r`` in 0 to 15:

1. Horizontal pass. For each of the rows ``r - 3`` to ``r + 4``, the
   intermediate ``h = sum(tap[fx][i] * ref[y0 + iy + row][x0 + ix + c - 3 + i])``
   over ``i`` in 0 to 7. Intermediates lie in -6,120 to 22,440 and are held
   as 16-bit signed values (14-bit precision plus the filter gain).
2. Vertical pass. ``v = sum(tap[fy][i] * h[r - 3 + i]) >> 6`` (arithmetic).
3. Rounding. ``pred = clip(0, 255, (v + 32) >> 6)``.

For ``fx = fy = 0`` this returns the reference sample, for ``fy = 0`` the
HEVC horizontal-only result and for ``fx = 0`` the vertical-only result, so
the form is exact against the standard for every phase pair.

2.3 Distortion
--------------

The difference ``d = org - pred`` is taken per sample (9-bit signed). Each of
the 16 4x4 blocks of the unit is transformed by the 4x4 Hadamard matrix in
both directions, and its SATD is ``(sum |coefficient| + 1) >> 1``. The SATD
of the candidate is the sum over the 16 blocks, at most 130,560 (17 bits).

2.4 Rate and cost
-----------------

The rate of a vector difference component ``v`` is the length of its signed
exp-Golomb code: ``k = 2|v| - (v > 0)``, ``len = 2 floor(log2(k + 1)) + 1``.
The rate of a candidate is ``len(mvdx) + len(mvdy)``, where
``mvd = (mvx + dx, mvy + dy) - predictor``, all in quarter samples. The cost is

``cost = SATD + ((lambda * rate) >> 16)``

with ``lambda`` the unsigned 16.16 value of the unit's settings. The product
is exact (39 bits), and the cost fits in 23 bits.

2.5 Candidate order and choice
------------------------------

Seventeen candidates are scored for each unit, in this order:

===================== =======================================================
Candidates             Offsets (dx, dy), quarter samples
===================== =======================================================
0                      (0, 0)
1 to 8 (half-pel)      (-2,-2) (0,-2) (2,-2) (-2,0) (2,0) (-2,2) (0,2) (2,2)
9 to 16 (quarter-pel)  best of 0 to 8, plus (-1,-1) (0,-1) (1,-1) (-1,0)
                       (1,0) (-1,1) (0,1) (1,1)
===================== =======================================================

A candidate replaces the best so far only when its cost is strictly lower, so
ties go to the earlier candidate. The result is the best of all 17.

2.6 Predictor
-------------

The predictor follows HEVC AMVP with spatial candidates only, at unit
granularity. The neighbours of a unit at ``(ux, uy)`` are left
``(ux - 1, uy)``, above ``(ux, uy - 1)`` and above-right ``(ux + 1, uy - 1)``.
A neighbour is unavailable when it lies outside the picture, when it is not
yet coded in z-scan order (the above-right unit of a unit that is not in the
top row of its CTU, where that unit follows in z-scan or lies in the next
CTU), or when its reference index differs from the unit's.

Candidate A is the left vector. Candidate B is the above-right vector, or
the above vector where above-right is unavailable. The list holds the
available ones of A and B in that order, drops B when it equals A, and is
padded with zero vectors to two entries. The predictor is the entry whose
difference from the integer vector ``(mvx, mvy)`` has the shorter rate (section 2.4),
entry 0 on a tie. Its index is returned with the result.

The vectors used are final refined vectors. A unit's quarter-pel pass can
therefore start only when each of its left, above and above-right
neighbours that lies in the picture and is coded earlier is final, which
sets the wavefront of section 4.4. The unit waits for such a neighbour even
when its reference index differs. The wait then costs nothing in the
steady state, and it keeps every above-line read ahead of the write that
replaces the word (section 5.3) whatever order the footprints complete in.

2.7 Descriptor range
--------------------

Each vector component of a descriptor must lie in -16,380 to +16,380 with
its two low bits zero. Then every refined component lies in -16,383 to
+16,383 and fits the 15-bit signed fields of the above line and the
status. A component outside this range, or with a low bit set, has its two
low bits cleared and is then clamped to the range; the unit is refined from
the clamped vector, its result carries the range flag, and STATUS.RANGE_ERR
is set.

3 Block diagram and units
=========================

The block is one flat level. Each unit is one module file or a few, named
``spr_*``. SRAMs, clock gates and reset synchronizers sit behind wrappers.

The units and their functions are listed below.

==================== ========================================================
Unit                  Function
==================== ========================================================
``spr_engine`` (x4)   Read sequencer, horizontal filter, intermediate window,
                      vertical filter, SATD, cost and choice
``spr_ref_banks``     Four 256x128 reference banks, slot counter, 4x4
                      crossbar, return-write ports
``spr_fetch``         Fetch requests of each footprint, return-write buffer
``spr_org_buffer``    Original intake and the two 256x128 original macros
``spr_intake``        Descriptor checks, tags, footprint and shadow-set
                      allocation, neighbour tags
``spr_scheduler``     Per-engine dispatch, status of final vectors, hazard
                      compare and release
``spr_predictor``     AMVP predictor and the 256x64 above-line memory
``spr_result``        Reorder buffer and mode-decision link
``spr_axi_regs``      AXI4-Lite slave, registers, two shadow sets
``spr_passthru``      Two register stages of the 264-bit bus
Wrappers              ``spr_sram_256x128``, ``spr_sram_256x64``,
                      ``spr_clock_gate``, ``spr_reset_sync``
==================== ========================================================

4 Data flow
===========

4.1 Unit life
-------------

A descriptor is accepted at its transfer on the descriptor link. Intake
holds it in its register until a footprint, a tag and a place in the target
engine's queue are free (section 4.6). The unit gets the
next tag (a 5-bit sequence number), the lowest free footprint and the engine
``n mod NUM_ENGINES``, where ``n`` counts accepted units since reset.
``spr_fetch`` requests one footprint at a time. The unit's original rows
arrive separately on the original link, in the same unit order, and go to
the same engine's region of the original buffer.

An engine starts a unit when its footprint is written and its original rows
are in. It scores candidates 0 to 8, waits for the release of its
neighbours (section 4.4), takes the predictor, decides the half-pel best
and scores candidates 9 to 16. It frees the footprint with the last read of
candidate 16, frees the original slot with the last original read and
reports the final offset and cost. ``spr_result`` sends results in tag
order.

4.2 Engine pipeline
-------------------

Each engine filters full 16-sample rows. For every candidate it reads the
same words, the footprint rows ``oy`` to ``oy + 23`` in the block columns that
footprint columns ``ox`` to ``ox + 23`` touch, where ``(ox, oy)`` is the
offset of sample ``(x0 - 4, y0 - 4)`` in its footprint (section 5.1). That is
12 or 13 row pairs of 3 or 4 words, at most 52 words.

The stages of an engine are:

1. Read sequencer. One row pair every four cycles. In the cycle with slot
   counter ``t`` the engine owns bank ``(e + t) mod 4``, and the word of block
   column ``(e + t - rp) mod 4`` of row pair ``rp`` lies in that bank, so the
   four columns of a row pair are read in four successive cycles in a
   rotated order. A column outside the footprint span leaves that slot idle.
2. Row-pair buffer. Two row pairs of four words, filled in rotated order and
   read in order.
3. Horizontal filter. Eight intermediates a cycle, one half row, over the 23
   rows that the candidate's ``iy`` selects.
4. Window. Sixteen rows of 16 intermediates. The first eight rows of the
   next candidate are filtered while the current one drains its last output
   rows, so the vertical filter never waits within a unit.
5. Vertical filter. Four output samples a cycle, output rows in order and
   four column groups per row, 64 cycles per candidate.
6. Difference and SATD. The original row is read once per candidate, one
   word every four cycles. The 4x4 Hadamard blocks are formed over four
   output rows.
7. Cost and choice. Nine SATDs are held until the predictor arrives; costs
   of candidates 9 to 16 are compared as they finish.

4.3 Cycle budget
----------------

The budget of one engine is set by the vertical filter.

====================================== ===============================
Item                                    Cycles
====================================== ===============================
One candidate (256 samples at 4)        64
One unit (17 candidates)                1,088
Decision gap (window refill after the   about 25
half-pel choice)
One unit with the gap                   about 1,113
One CTU at four engines (cycle model)   4,372
Limit (20,000 / 4)                      5,000
====================================== ===============================

The reads take 48 or 52 of the 64 cycles of a candidate, at most 13 in any
one bank, so each engine leaves at least three idle slots per bank and
candidate for return writes.

The decision gap arises because the phases of candidate 9 are known only
after the SATD of candidate 8 has drained and the costs of the first nine
are compared. The reads of candidate 9 do not depend on the decision, so
they continue; the horizontal filter waits. The plan of an earlier version
filled this gap with the integer candidate of the engine's next unit. That
was dropped: the scheduler cycle model (section 4.5) gives no wavefront
stall at four engines without it, and the gap costs about 2.3%.

4.4 Wavefront and release loop
------------------------------

A unit's half-pel choice needs the final vectors of its available left,
above and above-right neighbours. The release loop takes three cycles:

1. The completing engine reports its offset; the final vector and its done
   bit are written into the scheduler's status.
2. The hazard compare of every engine's current unit against the done bits
   and the above-line progress runs, and the release is registered.
3. The released engine issues its next reference read.

No read address depends on the decision, because every candidate reads the
same words. The predictor, the nine costs and the choice run as a short
pipeline beside the loop and reach the horizontal filter's phase select a
few cycles later.

4.5 Dispatch and throughput
---------------------------

Dispatch is fixed: the ``n``-th accepted unit goes to engine
``n mod NUM_ENGINES``. For full CTUs at four engines this is the plan's
``z mod 4``. In the steady state the engines run about 512 cycles apart,
which is the time from a unit's decision to its final vector, and no unit
waits for its neighbours.

The scheduler cycle model (``model/cycle_model.py``, output in
``model/cycle_model.txt``) gives cycles per CTU on a picture of 12 by 8
CTUs:

.. include:: ../model/cycle_model.txt
   :literal:

Four engines meet the target with 13% to spare. Three engines meet it in
the model with about 2% to spare, and a decision gap of 40 cycles instead
of 25 leaves almost nothing, so three are taken only if the measured
workload confirms the margin. Five engines stall on the chain of left
neighbours, which costs about 540 cycles a link, and are not offered.
``NUM_ENGINES`` is set from the first synthesis and the measured
``ctu_cycles``.

4.6 Flow control
----------------

The block holds at most 16 units in flight, from acceptance to the result
transfer. ``is_ready`` is low while intake holds a descriptor, and intake
holds it while any of these is true:

* no footprint is free (16 footprints);
* 16 units are in flight (reorder entries);
* the target engine's queue is full;
* the last descriptor taken is a picture's first unit and the shadow set
  that it would load still has units in flight; the descriptor waits in
  intake's register until the set is free;
* ``spr_fetch`` has not yet offered the last block request of the previous
  footprint.

A long ``md_ready`` low therefore holds the block without loss.

4.7 Settings and shadow sets
----------------------------

The settings that refinement uses (LAMBDA and PIC_WIDTH) are copied from
the registers into one of two shadow sets when a picture's first unit is
accepted (at its transfer, also when it then waits for its set). The sets alternate by picture, and every unit carries the index
of its set. A set is reloaded only when no unit that uses it is in flight,
so units of the previous picture keep their own lambda.

5 Memories
==========

All seven SRAMs are ``fakeram_256x128`` or ``fakeram_256x64``. They are
single-port, read data is valid in the cycle after the read, and every port
has a fixed schedule. Their timing view is typical only, with a 218 ps
access, so figures that rest on it are estimates. The enables of every
macro are held low while ``scan_en`` is high.

The memories and their contents are listed below.

===================== ===== =============================================
Macro                 Count Contents and word
===================== ===== =============================================
Reference banks       4     16 footprints of 4x4 blocks of 8x8 samples;
B0 to B3 (256x128)          a word is two rows of eight samples of one
                            block
Original buffers      2     Eight units per engine, two engines per macro;
O0, O1 (256x128)            a word is one 16-sample row of a unit
Above line A          1     480 final vectors of 32 bits, two a word
(256x64)
===================== ===== =============================================

5.1 Reference window
--------------------

Each accepted unit gets a footprint of 4x4 blocks whose corner is the block
holding sample ``(x0 - 4, y0 - 4)``: block ``bx = (x0 - 4) >> 3``,
``by = (y0 - 4) >> 3``, offsets ``ox = (x0 - 4) & 7`` and ``oy = (y0 - 4) & 7``.
The footprint covers every sample of the 17 candidates. Its word
``(bc, rp)``, with block column ``bc`` in 0 to 3 and row pair ``rp`` in 0 to
15, lies in bank ``(bc + rp) mod 4`` at address ``16 f + rp`` for footprint
``f``.

In the cycle with slot counter ``t``, bank ``b`` belongs to engine
``(b - t) mod 4`` (no engine where that index is ``NUM_ENGINES`` or more).
A return write takes a slot whose owner does not read. The fetch return
path holds one pending word per bank and stops ``ref_rsp_ready`` for a
beat whose bank is still pending. A footprint becomes readable when all 64
of its words are written.

5.2 Original buffer
-------------------

Engine ``e`` uses macro ``e >> 1`` at addresses ``128 (e & 1) + 16 s + r``
for row ``r`` of original slot ``s``. The ``k``-th unit of an engine since
reset uses slot ``k mod 8``. In the cycle with slot counter ``t``, macro
``m`` serves a read of engine ``2m`` when ``t = 0``, of engine ``2m + 1``
when ``t = 2``, and a write from the original link when ``t`` is odd. Each
engine reads one word every four cycles, which is exactly its rate.

5.3 Above line
--------------

Entry ``c`` (unit column) holds the final vector of the bottom unit of that
column in the last CTU row written: bits 14:0 the horizontal component,
29:15 the vertical component and 31:30 the reference index. Word ``c >> 1``
holds entries ``2w`` (bits 31:0) and ``2w + 1`` (bits 63:32).

The bottom-row units of a CTU write their vectors as a pair word when both
are final, or when the even unit is the picture's last column. Pair writes
are made in input order. Top-row units of the next CTU row read the above
and above-right entries. An above-line neighbour counts as final only when
its word has been written in the CTU row just above, which the writer's
pair-write queue shows. Each unit carries a 5-bit CTU-row sequence
number, which advances at every new CTU row of input, partial rows and the
first row of a new picture included. Pairs enter the queue when their
bottom-row units are accepted, so every pair of the row above a reader is
queued before the reader arrives, and pairs leave the queue in input order.
A word counts as written for a reader in row ``q`` when the queue is empty,
when its head belongs to row ``q``, or when its head belongs to row
``q - 1`` and lies beyond the word. With at most 16 units in flight the
rows in the queue never alias in five bits. The z-scan dependencies
order every read before the write that replaces it. Reads take even slot
counter values and writes odd ones.

The pair-write queue holds eight pairs. Every queued pair belongs to a unit
still in flight, and at most one unit in four pushes a pair, so legal
input keeps the queue at five pairs or fewer. The number of cycles that an
above-line read takes is not specified, and a read may be repeated.

6 Clocks, resets and modes
==========================

``clk`` (889 ps) clocks all logic but the AXI4-Lite slave and its
registers, which run on ``axi_clk`` (1,778 ps). ``axi_clk`` is ``clk``
divided by two in the SoC's clock controller, with its rising edges aligned
to every other ``clk`` rising edge at the ports. The two clocks are timed
together as synchronous clocks; no crossing needs a synchronizer. Status
read from ``axi_clk`` is held as levels or sticky bits.

Each reset enters a ``spr_reset_sync`` of two flip-flops that assert
asynchronously and release on the second edge of their clock. These four
flip-flops are the only ones without scan, because ASAP7 has no scan
flip-flop with an asynchronous reset. All other registers take the
synchronized reset synchronously, or have no reset where the value is
written before use. Every valid and ready output is gated by its domain's
synchronized reset.

The synchronized reset falls at any moment, so a register that took it at
the edge where it falls could reset some bits and keep others. Each
``spr_reset_sync`` therefore also gives a copy of its output registered on
its own clock. The registers and read values that the other domain samples
reset from that copy, or are gated by it, so that they change on reset at
an edge of their own clock, all bits together. These are LAMBDA, PIC_WIDTH
and the RANGE_ERR clear on ``axi_clk``, and RANGE_ERR, the two counters
and the read values of STATUS, PIC_COUNT and UNIT_COUNT on ``clk``. The
BUSY bit is a register of its own without reset, which follows the count
of units in flight at every edge.

The modes are listed below.

====== ===================================== ===============================
Mode    Clocks                                Held by case analysis
====== ===================================== ===============================
func    ``clk`` 889 ps, ``axi_clk`` 1,778 ps   ``scan_en`` = 0
shift   both 10 ns from the tester             ``scan_en`` = 1
====== ===================================== ===============================

Clock gates (``spr_clock_gate`` around ``ICGx1_ASAP7_75t_R``, test enable on
``scan_en``) stop each engine when it has no unit, and synthesis adds gates
for register groups with enables.

7 Internal interfaces
=====================

All units run on ``clk`` except the AXI4-Lite part of ``spr_axi_regs``.
Every unit has ports ``clk`` and ``rst_n``, where ``rst_n`` is the
synchronized reset of its domain, used synchronously. ``spr_result``
also takes the registered copy of the core reset (``count_rst_n``), and
``spr_axi_regs`` takes both registered copies (``status_rst_n``,
``settings_rst_n``) in place of the core reset. The top gates the
valid and ready outputs with the synchronized resets. Arrays over engines
are packed, engine 0 in the lowest element.

7.1 Slot counter
----------------

``spr_ref_banks`` drives ``slot`` (2 bits), which counts up by one every
cycle and is zero in the first cycle after reset. Every fixed schedule in
the block is a function of ``slot``.

7.2 Engine
----------

``spr_engine`` has the parameter ``ENGINE`` (0 to 3) and the ports below.

====================== ===== =====================================================
Port                   Dir   Meaning
====================== ===== =====================================================
``scan_en``            in    Test enable of the engine's clock gate
``slot``               in    Slot counter
``unit_valid``         in    A unit is offered: footprint written, rows in
``unit_ready``         out   The engine takes the unit (a one-cycle handshake)
``unit_tag``           in    5-bit tag of the unit
``unit_fp``            in    4-bit footprint
``unit_ox``,           in    3-bit offsets of sample (x0 - 4, y0 - 4) in the
``unit_oy``                  footprint
``unit_lambda``        in    32-bit lambda of the unit's shadow set
``release_q``          in    Level: the neighbours of the engine's latest unit
                             are final
``pred_valid``         in    One-cycle pulse for the engine's latest unit
``pred_base_x``,       in    17-bit signed ``integer vector - predictor``,
                             in quarter samples
``pred_base_y``
``ref_rd_valid``,      out   Registered read of word ``{fp, rp}`` from bank
``ref_rd_addr``              ``(ENGINE + slot) mod 4``, taken in the cycle
                             in which it is shown
``ref_rd_data``        in    128-bit word, valid in the cycle after the read
``org_rd_valid``,      out   Registered read of word ``{slot s, row r}`` (7 bits),
``org_rd_addr``              shown only in cycles with ``slot = 2 (ENGINE & 1)``
``org_rd_data``        in    128-bit row, valid in the cycle after the read
``fp_release``,        out   Pulse with the last read of candidate 16, and the
``fp_release_id``            footprint that it frees
``org_release``        out   Pulse with the last original read of candidate 16
``done_valid``         out   Pulse: the unit's final offset and cost
``done_tag``           out   5-bit tag
``done_dx``,           out   3-bit signed offsets of the best candidate
``done_dy``
``done_cost``          out   24-bit cost of the best candidate
``busy``               out   A unit is in the engine
====================== ===== =====================================================

An engine takes a new unit when the reads of its current unit's candidate
16 are issued, so the next unit's candidate 0 follows without a gap. It
counts its own units for the original slot, which is ``k mod 8`` for its
``k``-th unit. At candidate 9 it waits for ``release_q`` before the first
read, and the horizontal filter waits for the decision, which needs
``pred_valid``. ``release_q`` and ``pred_valid`` that belong to a unit may
come at any time after the unit is taken, and are held by the engine.

7.3 Reference banks and fetch
-----------------------------

``spr_ref_banks`` has per engine ``rd_valid``, ``rd_addr`` (8 bits) and
``rd_data`` (128 bits), and per bank ``wr_valid``, ``wr_addr``, ``wr_data``
and ``wr_accept``. ``wr_accept`` of bank ``b`` is high when ``wr_valid`` is
high and the owner of the bank in this cycle does not read; the write is
made at the end of that cycle.

``spr_fetch`` takes footprints from intake (``fetch_valid``, ``fetch_ready``,
``fetch_fp``, ``fetch_ref``, ``fetch_bx``, ``fetch_by``, the last two 13-bit
signed block coordinates of the footprint corner), issues their 16 block
requests, writes the returned beats through the bank write ports and pulses
``fp_done_valid`` with ``fp_done_id`` when all 64 words of a footprint are
written.

7.4 Original buffer
-------------------

``spr_org_buffer`` takes the original link and has per engine ``rd_valid``,
``rd_addr`` (7 bits), ``rd_data``, ``unit_start`` (the engine's unit
handshake), ``org_release`` and ``org_unit_ready``. ``org_unit_ready`` is
high while the engine's next unit has all 16 rows written. A unit's slot is
written only after the engine has released it, so at most eight units wait
per engine.

7.5 Control
-----------

``spr_intake``, ``spr_scheduler``, ``spr_predictor`` and ``spr_result``
drive the engines' unit, release and predictor ports, take their done and
release pulses, drive the fetch port and take ``fp_done``, and own the
``is`` and ``md`` links. They load a shadow set through ``shadow_load`` and
``shadow_index`` and read ``shadow_lambda`` and ``shadow_width`` of both
sets. They drive ``range_event`` (pulse), ``busy``, ``pic_count`` and
``unit_count`` for the registers.

7.6 Registers
-------------

``spr_axi_regs`` holds LAMBDA and PIC_WIDTH on ``axi_clk`` and, on
``clk``, the two shadow sets, STATUS.RANGE_ERR and the read-back of the
``clk`` status. A write of 1 to RANGE_ERR is seen in ``clk`` as a pulse of
one ``axi_clk`` cycle, which every ``clk`` edge within it samples.

8 Physical plan
===============

The floorplan, power grid and clock tree are described in
*Elecampane-SPR floorplan and clocking* (``floorplan.rst``).
