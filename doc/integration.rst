.. ===========================================================================
.. integration.rst  notes for chip integration of spr
.. ===========================================================================

==================================
Elecampane-SPR integration notes
==================================

1 Deliverables
==============

The block is handed over as one flat hard macro. ``make handoff`` builds
the views below from a clean checkout.

================ ============================================================
View             Contents
================ ============================================================
GDS              Routed block with the kit's cells merged
LEF              Abstract of the block: outline, pins, obstructions M1 to M7
Liberty          Timing views of the block, one per corner, ``func`` mode
Netlist          Final Verilog netlist with scan
SPEF             Extracted parasitics, one per corner
SDC              ``func`` and ``shift`` constraints of the block
Vt-mix report    Cells by threshold flavour, closed database and ECO
================ ============================================================

2 Clocks
========

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` the
core clock divided by two and its rising edges aligned to every other
``clk`` rising edge at the block's ports. The block times the paths
between the two clocks as synchronous paths and has no synchronizers on
them.

The arrival skew between the two clock ports must stay within 20 ps at
every corner and at every instance of the block. The block's constraints
add these 20 ps to the uncertainty between the two clocks in both
directions, on top of the 27 ps setup and 8 ps hold uncertainty of each
clock. Chip timing must check the port skew at each instance, because the
block's Liberty view does not expose its internal paths between the
clocks.

In scan shift both clocks come from the tester at 10 ns.

3 Resets
========

``rst_n`` must reset the whole ``clk`` domain of the encoder core at the
same time as the block, including the integer-search, original-pixel,
fabric and mode-decision partners, and the fabric must have no return
beats outstanding for the block when ``rst_n`` is released. The block has
no means to discard stale beats.

``axi_rst_n`` may be asserted alone; refinement continues on the block's
shadowed settings. Both resets are asynchronous to assert and are
synchronized inside the block for release.

4 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, on M8 and M9 straps. It
is fed at M9 points under the SoC's bump array, assumed as a 40 um square
grid for each rail with a VSS bump on the block's origin and the VDD bumps
offset by half a pitch both ways, which sign-off uses as the supply
sources. Each bump needs a 16 um pad over the block's M9 straps. The block's own
static drop is held within 2% of the supply on each rail with the SRAMs at
full access (3 mW per 256x128 and 2 mW per 256x64). The drop of the SoC's
grid above the block adds to this figure, so the chip budget must leave
room for it.

5 Routing
=========

Signal and clock wires of the block use M1 to M7. M8 and M9 carry the
supply mesh only, and the SoC may route over the block on layers above M9
only.
