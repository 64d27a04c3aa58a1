.. ===========================================================================
.. reset_domains.rst  reset mend between the clock domains (runs 49 to 51)
.. ===========================================================================

=====================================================
Reset mend between the clock domains (runs 49 to 51)
=====================================================

1 Cause and fix
===============

Each reset enters a synchronizer that asserts asynchronously. Its output
was also the synchronous reset of registers whose values the other clock
domain samples: LAMBDA, PIC_WIDTH and the RANGE_ERR clear on ``axi_clk``,
and RANGE_ERR and the two counters on ``clk``, whose read values were
gated by the same output. The fall of a reset can arrive inside the setup
window of an edge at some of these flops and outside it at others, so a
register could take the reset value in some bits and keep the rest for one
cycle. A first unit accepted in that cycle would refine its whole picture
with a width such as 504 or 352, and a read could return a count with only
some bits cleared. A zero-delay simulation cannot show this, and the
constraints bound each reset only to one period from its port.

Each synchronizer now also gives a copy of its output registered on its
own clock. The registers above reset from the copy, and the read values
are gated by it, so they change on reset only at an edge of their own
clock and with all bits together. BUSY is read from a register without
reset that follows the count of units in flight. The valid and ready
gating stays on the asynchronous output (commit e3c9682).

A review of that change showed a second case. A write whose handshake
came at the first ``axi_clk`` edge after the fall of ``axi_rst_n`` was
dropped at the port, since the readies are gated, but written inside the
block, and it stood until the copy reset the registers an edge later.
LAMBDA and PIC_WIDTH now take a write at the edge after its handshake,
through one flop that the AXI reset clears; the one-bit RANGE_ERR clear
sees the reset directly (commit 712c262). Interface 3.1, 4, 5.1 and 5.2
give the new edges, and the review table holds the three findings (R24 to
R26).

2 Tests
=======

``make reset-domain`` runs the reset and AXI runs of the top testbench in
the four-state simulator beside a check that reads inside the block. The
check fails when a registered reset or a read value changes between edges
of its own clock, when a value changes on reset at another edge than the
interface states, or when a result, range event or register write meets a
registered reset that is still low. On the RTL of commit e165b77, before
the mend, both reset runs failed, among others with::

  ERROR domain: status_rst_n changed at 186866 ps, 620 ps after the last clk rising edge
  ERROR domain: status_value changed at 186866 ps, 620 ps after the last clk rising edge
  ERROR domain: settings_rst_n changed at 9923793 ps, 330 ps after the last axi_clk rising edge
  BENCH FAIL 18 errors

These lines come from the check's first form, inside the top testbench.
The check was then moved into its own bench, because the sign-off command
runs the top testbench on the netlists, where the block has no inner
names. On the RTL of commit e3c9682 with one net added for the new flag,
the moved check caught the write cut off by the reset::

  ERROR domain: LAMBDA 00020000 PIC_WIDTH 6 changed to 00020000 86 before axi_clk edge 2 after the fall of axi_rst_n at 23125113 ps

Each of its assertions was also seen to fail on one mutant of the RTL, in
a copy outside the project. On the mended RTL::

  test=resets,seed=1     BENCH PASS, DOMAIN PASS 7 resets, 180 changes, 40660 edge checks, 103 reset edge checks
  test=resets,seed=2     BENCH PASS, DOMAIN PASS 7 resets, 177 changes, 39495 edge checks, 119 reset edge checks
  test=axi               BENCH PASS, DOMAIN PASS 2 resets, 114 changes, 20765 edge checks, 13 reset edge checks

What the tests leave out: a fall inside the setup window, which a
zero-delay simulation cannot make, so only the earlier of the two edges
that the interface allows is exercised; a STATUS write or a read cut off
by a reset; a second fall of a reset within one check's window.
