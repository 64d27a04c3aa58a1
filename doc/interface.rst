.. ===========================================================================
.. interface.rst  ports, link formats, registers and resets of spr
.. ===========================================================================

==============================
Elecampane-SPR interface
==============================

1 Ports
=======

Every data input is captured by a register, and every output comes from a
register, gated only by its domain's synchronized reset where it is a valid
or a ready. No path runs from an input port to an output port.

The ports of ``spr`` are listed below, by interface.

===================== ===== ===== =========== ======================================
Port                  Dir   Width Clock       Function
===================== ===== ===== =========== ======================================
``clk``               in    1                 Core clock, 889 ps
``rst_n``             in    1     async       Reset of the ``clk`` domain, active low
``axi_clk``           in    1                 AXI4-Lite clock, ``clk`` / 2
``axi_rst_n``         in    1     async       Reset of the ``axi_clk`` domain
``is_valid``          in    1     ``clk``     Unit descriptor valid
``is_ready``          out   1     ``clk``     Unit descriptor ready
``is_data``           in    64    ``clk``     Unit descriptor (2.1)
``org_valid``         in    1     ``clk``     Original row valid
``org_ready``         out   1     ``clk``     Original row ready
``org_data``          in    128   ``clk``     One 16-sample row (2.2)
``ref_req_valid``     out   1     ``clk``     Reference block request valid
``ref_req_ready``     in    1     ``clk``     Reference block request ready
``ref_req_data``      out   48    ``clk``     Block request (2.3)
``ref_rsp_valid``     in    1     ``clk``     Reference beat valid
``ref_rsp_ready``     out   1     ``clk``     Reference beat ready
``ref_rsp_data``      in    128   ``clk``     Two rows of eight samples (2.3)
``md_valid``          out   1     ``clk``     Result valid
``md_ready``          in    1     ``clk``     Result ready
``md_data``           out   64    ``clk``     Result (2.4)
``pt_in_data``        in    264   ``clk``     Reconstructed-pixel bus in
``pt_out_data``       out   264   ``clk``     Reconstructed-pixel bus out
``s_axi_awvalid``     in    1     ``axi_clk``  Write address valid
``s_axi_awready``     out   1     ``axi_clk``  Write address ready
``s_axi_awaddr``      in    12    ``axi_clk``  Write address
``s_axi_wvalid``      in    1     ``axi_clk``  Write data valid
``s_axi_wready``      out   1     ``axi_clk``  Write data ready
``s_axi_wdata``       in    32    ``axi_clk``  Write data
``s_axi_wstrb``       in    4     ``axi_clk``  Write byte strobes
``s_axi_bvalid``      out   1     ``axi_clk``  Write response valid
``s_axi_bready``      in    1     ``axi_clk``  Write response ready
``s_axi_bresp``       out   2     ``axi_clk``  Write response
``s_axi_arvalid``     in    1     ``axi_clk``  Read address valid
``s_axi_arready``     out   1     ``axi_clk``  Read address ready
``s_axi_araddr``      in    12    ``axi_clk``  Read address
``s_axi_rvalid``      out   1     ``axi_clk``  Read data valid
``s_axi_rready``      in    1     ``axi_clk``  Read data ready
``s_axi_rdata``       out   32    ``axi_clk``  Read data
``s_axi_rresp``       out   2     ``axi_clk``  Read response
``scan_en``           in    1     both        Scan shift enable
``scan_in``           in    16    both        Scan chain inputs
``scan_out``          out   16    both        Scan chain outputs
===================== ===== ===== =========== ======================================

The ``s_axi`` ports carry no AxPROT, since the block has no protection
levels. A transfer on a valid/ready link happens at a rising edge of its
clock where both are high. The block never lowers a valid it has raised
until the transfer, and never changes the data under it. Its partners must
do the same.

``md_valid`` rises once the next result in input order is done, whether
``md_ready`` is high or low, so mode decision may hold ``md_ready`` low
until it sees ``md_valid``. The next result is taken into the output
register at the edge of a transfer, so results that are done leave on
consecutive edges while ``md_ready`` stays high.

2 Link formats
==============

2.1 Unit descriptor
-------------------

Integer search sends one descriptor per 16x16 unit, in z-scan order within
each 64x64 CTU and CTUs in raster order, skipping units outside the picture.

The descriptor fields are listed below.

====== ========== =========================================================
Bits   Field      Meaning
====== ========== =========================================================
15:0   mvx        Integer vector, horizontal, quarter samples, signed
31:16  mvy        Integer vector, vertical, quarter samples, signed
33:32  ref_idx    Reference index, 0 to 3
42:34  unit_x     Unit column in the picture, 0 to 479
51:43  unit_y     Unit row in the picture, 0 to 269
52     first      First unit of a picture
53     last       Last unit of a picture
63:54  reserved   Ignored
====== ========== =========================================================

A component outside -16,380 to +16,380, or with a low bit set, is cleared
in its two low bits and clamped to that range; the unit is refined from the
clamped vector, its result carries the range flag and STATUS.RANGE_ERR is
set.

2.2 Original rows
-----------------

Each unit's 256 samples come as 16 beats in raster order, units in the same
order as the descriptors. Sample ``c`` of a row is in bits ``8c + 7:8c``.
The two links are independent; a unit starts when both its descriptor and
its 16 rows are in.

2.3 Reference fetch
-------------------

The block requests each footprint as 16 blocks of 8x8 samples, row by row
of blocks. The request fields are listed below.

====== ========== =========================================================
Bits   Field      Meaning
====== ========== =========================================================
12:0   bx         Block column, signed, in units of 8 samples
25:13  by         Block row, signed, in units of 8 samples
27:26  ref_idx    Reference picture
47:28  reserved   Zero
====== ========== =========================================================

The fabric returns each block as four beats in request order. Beat ``k``
holds block rows ``2k`` (bits 63:0) and ``2k + 1`` (bits 127:64), sample
``c`` of a row in bits ``8c + 7:8c`` of its half. The fabric pads the
picture's edges by repeating the nearest sample, so a block may lie partly
or wholly outside the picture. ``ref_rsp_ready`` falls for a beat whose
target bank still holds a pending write, and after the last beat of a
footprint until its writes are done.

2.4 Result
----------

Results leave in descriptor order. The result fields are listed below.

====== ========== =========================================================
Bits   Field      Meaning
====== ========== =========================================================
15:0   mvx        Refined vector, horizontal, quarter samples, signed
31:16  mvy        Refined vector, vertical, quarter samples, signed
55:32  cost       SATD plus rate term of the best candidate
56     mvp_idx    Index of the predictor in the AMVP list
57     range      The descriptor was clamped (2.1)
59:58  ref_idx    Reference index of the unit
63:60  reserved   Zero
====== ========== =========================================================

2.5 Pass-through bus
--------------------

``pt_out_data`` equals ``pt_in_data`` two ``clk`` cycles earlier. The bus
has no valid, no reset and no clock gate, and it is not affected by either
reset.

3 Registers
===========

The registers are 32 bits wide at a 12-bit byte address. Address bits 1:0
are ignored. A write with an
unmapped or read-only address, or a read of an unmapped address, gets the
SLVERR response (2'b10) and has no effect; a read of an unmapped address
returns zero. Byte strobes apply to every writable field.

The register map is given below.

====== ============ ====== =========== ===========================================
Offset Name         Access Reset       Fields
====== ============ ====== =========== ===========================================
0x000  ID           RO     0x5350_5204 Block identifier, low byte NUM_ENGINES
0x004  LAMBDA       RW     0x0004_0000 Lagrangian, unsigned 16.16
0x008  PIC_WIDTH    RW     0x0000_0078 8:0 picture width in units, 1 to 480
0x00C  STATUS       RW1C   0x0000_0000 0 RANGE_ERR (sticky, write 1 to clear),
                                       1 BUSY (units in flight, read-only)
0x010  PIC_COUNT    RO     0x0000_0000 Pictures whose last result was sent
0x014  UNIT_COUNT   RO     0x0000_0000 Results sent
====== ============ ====== =========== ===========================================

LAMBDA and PIC_WIDTH belong to ``axi_clk`` and reset with ``axi_rst_n``.
STATUS, PIC_COUNT and UNIT_COUNT belong to ``clk`` and reset with
``rst_n``; they are read from ``axi_clk`` as levels. A read returns the
value before its edge. BUSY, UNIT_COUNT and PIC_COUNT change at the edge of
the transfer that changes them. RANGE_ERR is set at the second ``clk`` edge
after a clamped descriptor's transfer. A write of 1 clears it at the two
``clk`` edges after its handshake, except where it is set at the same edge.
Both counters wrap at 2^32. A PIC_WIDTH of zero is taken as one and reads
back as zero.

3.1 Access timing
-----------------

The slave takes a write only with both its address and its data. In the
cycle after an edge at which ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high and ``s_axi_awready`` and ``s_axi_bvalid`` are both low, it
raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle.
``s_axi_bvalid`` rises in the cycle after the handshake, and LAMBDA and
PIC_WIDTH change at the edge that ends that cycle. ``s_axi_arready`` is
high while no read response is pending, so a read is taken at the first
edge at which ``s_axi_arvalid`` is high; the read data is taken at that
edge and ``s_axi_rvalid`` rises in the next cycle. One write and one read
may be in progress at once.

4 Where requests meet
=====================

The outcomes where two requests can meet on one address or resource are
listed below.

============================== ===============================================
Case                           Outcome
============================== ===============================================
AXI write of LAMBDA or         The read returns the value before the write.
PIC_WIDTH, and a read of it at
the handshake edge or the next
edge
AXI write of LAMBDA or         The shadow set takes the value before the
PIC_WIDTH, and a first-unit    write; the write counts from the next picture.
acceptance at the handshake
edge or up to the next
``axi_clk`` edge
AXI write of STATUS and a read The read returns the value before the write.
of it at one edge
Write 1 to RANGE_ERR at the    The flag stays set, because the new range
edge a clamped descriptor is   error follows the clear.
accepted
Return write and engine read   The engine's read takes the slot; the write
on one bank                    waits for an idle slot. A footprint is never
                               read before all its words are written, so the
                               order of data is not affected.
Above-line read and pair write Reads use even slots and writes odd ones. A
on the above line              read waits until the word of the CTU row above
                               has been written, so it never returns an older
                               row.
Shadow-set reload and units in A first unit is taken and held in intake,
flight                         with ``is_ready`` low, until no unit that uses
                               the set it would load is in flight.
Descriptor and original rows   Independent links; the order of their arrival
of one unit                    is free.
============================== ===============================================

5 Resets
========

5.1 Core reset alone
--------------------

``rst_n`` resets the whole ``clk`` domain of the block, and it resets the
encoder core's ``clk`` domain with it, so the integer-search, original,
fabric and mode-decision partners are reset at the same time. The fabric
must have no return beats outstanding for the block when ``rst_n`` is
released; a returned tag was not added, because the return bus has no
spare bits.

From the moment ``rst_n`` falls, ``is_ready``, ``org_ready``,
``ref_req_valid``, ``ref_rsp_ready`` and ``md_valid`` are low, whatever the
clock does. Units in flight, footprints, original rows, results, STATUS and
the counters are lost. The AXI4-Lite slave keeps working, and LAMBDA and
PIC_WIDTH keep their values. STATUS, PIC_COUNT and UNIT_COUNT change to
zero, all bits together, at the first or the second ``clk`` rising edge
after ``rst_n`` falls, since the fall may take up to one period to reach
the block's reset register (integration notes, section 4). They take their values again at the third ``clk`` rising edge
after ``rst_n`` rises, the edge at which a first descriptor can transfer.

The synchronized reset releases at the second ``clk`` rising edge after
``rst_n`` rises. ``is_ready`` and ``org_ready`` are high in the cycle that
follows, so a descriptor or row can transfer at the third edge. That first
unit is taken as a first unit of a picture whatever its flag says, and it
loads shadow set 0.

5.2 AXI reset alone
-------------------

``axi_rst_n`` returns LAMBDA and PIC_WIDTH to their reset values and drops
any access in progress: ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the
moment ``axi_rst_n`` falls. Refinement goes on with its shadow sets, so the
units in flight and the rest of the current picture keep their settings; the
next first unit loads the reset values unless they are written first.
LAMBDA and PIC_WIDTH return to their reset values, all bits together, at
the second or the third ``axi_clk`` rising edge after ``axi_rst_n`` falls,
since the fall may take up to one period to reach the block's reset
register. This holds also for a pulse that spans no ``axi_clk`` edge. A
first unit whose descriptor transfers at that edge or earlier loads the
values from before the reset. A write whose handshake the reset drops at
the port has no effect. The synchronized reset releases at the second ``axi_clk``
rising edge after ``axi_rst_n`` rises. A read offered from then on is
taken at the third edge, and a write at the fourth (section 3.1).

6 Throughput
============

With both links and the fabric able to keep up, the block refines one CTU
(16 units) every 4,500 cycles or so at four engines; the limit is 5,000.
The workload run of the testbench prints ``FIGURE ctu_cycles N`` and
``FIGURE engines N``. It streams two pictures of 16 by 8 units with fabric
latencies of 20 to 60 cycles, and takes the cycles between results N/4 and
3N/4 of its N results, scaled to 16 units.
