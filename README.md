# Elecampane-SPR

Elecampane-SPR is the sub-pel motion refinement block of an HEVC encoder
core. For every 16x16 unit it takes the integer vector from integer search,
fetches a 24x24 reference footprint from the memory fabric, scores 17
half- and quarter-sample candidates with the HEVC 8-tap luma filters, 4x4
Hadamard SATD and a rate term against the AMVP predictor, and returns the
best quarter-sample vector and its cost to mode decision in input order.
Four row engines share four reference banks, two original buffers and an
above-line memory. The block is implemented flat on ASAP7 at 1.125 GHz
(889 ps) with seven SRAM macros.

![Routed layout](runs/routed.png)

*The routed closed layout of run 49, the layout of the reset mend, which
the clean clone of run 50 rebuilt byte for byte. Every standard cell
is coloured by its unit: the registers and the cells that keep a unit's
name by that name, and the logic between them, which synthesis names by
number, by the nearest named cell over its signal nets
(`scripts/unit_colours.py`). Engines 0 to 3 are green, yellow, cyan and
magenta, the pass-through stages red, the register file dark green and the
other units purple. The clock tree cells and the other cells reached only
through clock, scan or wide nets, 6,505 in all, are left dark, as are fill
and taps; the seven SRAMs are grey. Of the wiring only the clock trees are
drawn.*

## Status

**Release 1.1** (area and power recovery) is in progress and not marked.
The flow at this commit is the flow of release 1.1, so `make route`,
`make eco` and `make signoff` build its layout, not release 1.0's: the
scan chains keep each clock gate's flops together, and hold repair may use
the kit's delay cells. On the same netlist, outline, pins, macro places and
power grid, its routed layout (runs 35, 38 and 46, equal byte for byte)
has 149,268 cells and 25,686.7 um2 of cell area against 158,530 and
26,503.2 um2, 4,475 hold buffers against 13,959, and 1.1% less wire
(record `runs/area_recovery.rst`). The whole sign-off run of its closed
database (run 46, `make signoff` from a clean clone of commit 3f6ae59,
record `runs/signoff_11.rst`) passed 23 checks, among them slack (setup
+15.2 ps at SS, hold +12.5 ps at FF in both modes), power (137.0 mW at TT
on the workload against 139.8 mW), drop, DRC, LVS and the RTL proof, and
the own scripts passed. Four checks (clocks, sdc, constrained, exceptions)
stopped at the command's time-out in their common timer audit, and passed
when run again with a longer time-out (run 47). No single run has ended
in `SIGNOFF PASS`, and the area goal is open (section Open), so the
database is not signed off. A partial run of the ECO database (run 48,
with `--record`) passed slack (setup +10.4 ps, hold +12.5 ps), power
(136.65 mW, which meets the release's goal of 136.7 mW, and leakage
1.033 mW against its goal of 1.038 mW), routing, placement, clocks and
the constraint checks. The hand-off views of both databases are built
and checked (run 45, `runs/handoff.rst`). Every figure in the table below
is release 1.0's. Releases 1.0 and 1.0.1 rebuild from their commits
(section Building and testing).

**Release 1.0** is commit 8eedffa. Both databases are signed
off, each by a whole run of the sign-off command with its release bars
(runs 18 and 19, record `runs/signoff_release.rst`), with every own
script passing, and nothing is open in the pending lists.

- The **closed database** is signed off: `make signoff` from a clean clone
  of commit 7b72daa rebuilt it, and the whole run of the sign-off command
  on it ended in `SIGNOFF PASS` (run 15, record `runs/signoff_closed.rst`,
  figures in `runs/signoff.csv`), in both modes at the SS, TT and FF
  corners, and the project's own scripts passed on the same layout. The
  release run on it (run 19, on commit 7b577bb) passed again with the
  same figures.
- The **ECO database** is the product and is signed off. The
  leakage-recovery ECO (`make eco`, run 16, record `runs/eco_leakage.rst`)
  swaps 13,462 cells of the closed database to a higher threshold flavour
  in place, with no moved cell and no changed wire, and takes leakage at TT
  from 1.106 to 1.068 mW by the flow's count (1.103 to 1.064 mW by the
  sign-off command). Its figures were recorded by run 17, and the
  whole run of the sign-off command with `--release` on
  `signoff/spr_eco.toml` (run 18, on commit 7b577bb) ended in
  `SIGNOFF PASS`, with the own scripts passing on the ECO database
  (record `runs/signoff_release.rst`).
- `make handoff` builds and checks the views of both databases
  (`runs/handoff.rst`); `doc/integration.rst` is what chip integration
  reads.
- `tb/pending`, the list of open items, is empty. The testbench in `tb/`
  and the limits in `signoff/spr.limits.toml` are locked, and the sign-off
  command's lock check compares both.

**Release 1.0.1** is commit 209656d, which marks it here, and
changes nothing in the layout, the design, the flow's results or the
limits. One `make signoff-release` from a clean clone of commit 58507b5
on the machine that section Machine states (47.2 GiB, 40 GiB of swap)
rebuilt both databases and passed the release bars of the sign-off
command on both, with every recorded figure equal to those of 1.0 and
every own script passing (runs 23 and 24, record
`runs/signoff_release_101.rst`, 4 hours in all). The commits after
58507b5 change the layout pictures, their script and records only. What
changed from 1.0:

- The machine that a whole sign-off run needs is stated (section
  Machine), and `make signoff` and `make signoff-release` refuse a machine
  with less memory and swap than that before they build anything
  (`make machine-check`). A sampler records the memory of every whole run:
  the peaks are 60.5 to 63.2 GiB for the closed configuration and 67.2 GiB
  for the ECO one, in the first ten minutes (`runs/signoff_memory.rst`).
  The default is eight jobs.
- The release runs plant faults in the floorplan check, the Vt mix (with
  and without the RVT floor) and the hand-off view check, which must
  fail on them (`[[fault]]` in both configurations); the faults check
  passed in both release runs, where it was not applicable in 1.0.
- The open items moved to `tb/pending`, beside the testbench that the
  locked files now hold; the records name release 1.0 by its commit
  alone and name the run of each clock insertion figure, and every cell of
  the layout pictures is coloured by its unit.

The layout pictures (`make picture`, `runs/placed.png` and
`runs/routed.png`) come from the closed layout of run 49, which the ECO
database shares but for the cells' threshold flavours.

RTL freeze: the RTL is frozen at commit 7e8f1b8. At freeze the block
synthesizes to 134,341 cells (35,954 registers) and 21,467 um2 of
standard cells, 24,273 um2 after the scan swap, beside 9,129 um2 of
macros; 53% starting utilization then gives a core of 319.3 x 199.5 um at
1.6:1, which the locked die-area goal now holds. Later RTL changes need a
reason from a report, a review or a failing test. The ECO needed no RTL
or test change, so `eco/` holds no patch.

## Targets and results

Figures come from the runs named in the table; `runs/runs.rst` keeps the
table of runs and a record of each. The closed database is the layout
that the flow of commit 7b72daa builds from the RTL of 7e8f1b8, judged by
run 15. The ECO database is that layout after the ECO of commit a362796
(run 16), judged by run 18. Where one figure stands for both, the ECO did
not change it: the ECO keeps every cell, pin and wire in place. The slack
figures rest on the typical-only SRAM timing views and are estimates.

| Target | Limit | Closed, run 15 | ECO, run 18 | Source |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, func | 889 ps, setup slack >= 0 | +9.6 ps | +10.2 ps | sign-off slack |
| AXI4-Lite clock, func | 1,778 ps | met (clk paths bind) | met (clk paths bind) | sign-off slack |
| Hold, func and shift, at SS, TT and FF | >= 0 | +6.2 ps (FF); within `clk` +14.6 ps | +6.2 ps (FF), the same path; within `clk` +14.6 ps | sign-off slack |
| Scan shift at 100 MHz | 10 ns | +4.67 ns setup, +9.3 ps hold | +4.67 ns setup, +8.6 ps hold | sign-off slack |
| Static IR drop | <= 2% per rail | VDD 1.51%, VSS 1.45% at 139.8 mW | VDD 1.51%, VSS 1.45% at 139.4 mW | sign-off ir |
| Throughput | <= 5,000 cycles per CTU at 4 engines | 4,515 | 4,515 | bench `workload` |
| Engines | 3 or 4 | 4 (3 measured 6,714 against 6,667) | 4 | `runs/engines.rst` |
| SLVT share | <= 35% of cells | 5.7% (RVT 75.6%) | 3.1% | `make vt-mix`, runs 15 and 16 |
| RVT share after recovery | >= 30% of cells, every mode met | | 82.2% (LVT 14.7%) | `make vt-mix`, run 16 |
| Leakage at TT | ECO goal <= 1.07 mW | 1.103 mW | 1.064 mW | sign-off power |
| Die area | <= 64,836 um2 | 64,836 um2 (321.462 x 201.690 um) | the same | sign-off goals |
| Outline | 1.6:1, 53% starting utilization | 319.3 x 199.5 um core, 52.8% | the same | `make check-floorplan` |
| Pins by edge, macros upright | as planned | no fault | no fault | `make check-floorplan` |
| Routing layers | signal M1 to M7, supply M8 and M9 | met | met, every layer unchanged | sign-off routing and frozen |
| Scan | 16 chains within 5% | 2,246 to 2,247 flops, all 16 shift | all 16 shift | `make scan-shift` |
| Clock skew at port registers | 5% of the period or 30 ps of the mean | 14.7 ps worst | 14.7 ps worst | sign-off clocks |
| `axi_clk` against `clk` | within the 20 ps port skew | 0.8, 3.7, 5.6 ps at SS, TT, FF (run 21) | every clock cell and wire unchanged (run 18) | `make clock-report`, sign-off frozen |
| Cells | about 50,000 planned | 134,334 synthesized, 158,530 placed | the same | sign-off size and placement |

The cycles per CTU (4,515, and 6,714 at three engines) come from the
testbench's workload run: two pictures of 16 by 8 units, fabric latencies
of 20 to 60 cycles, and the cycles between results N/4 and 3N/4 scaled to
16 units.

## Open

- Release 1.1 has no release runs and no whole sign-off run of its ECO
  database; the RTL proof, gate-level runs, mutants, DRC, LVS, drop and
  frozen checks have not run on its ECO database. The whole run of its
  closed database (run 46) did not finish the clocks, sdc, constrained and
  exceptions checks, whose timer audit ran past the command's 60-minute
  time-out. The configurations now allow six times the default
  (`patience = 6`), under which the audit took about 75 minutes (run 47),
  and why it takes longer than release 1.0's was not examined.
- The cell area goal of release 1.1, 25,440 um2, is missed and is listed
  as open in `tb/pending` for both databases. The routed layout of the
  flow (run 38) has 25,686.7 um2, 1.0% over, and ten changes of synthesis
  and the flow (runs 31 to 34 and 40 to 44) came no more than 0.1% under
  it (`runs/area_recovery.rst`, sections 4, 6 and 7). Half of the area is
  the scan registers, and most of the rest is the logic of the row
  windows and the adders, which only an RTL change would reach. The
  closed configuration is named by its layout stage (`spr-routed`), so
  that the row does not hold CI's goals run on the placed layout
  (`spr-placed`), where the area meets the goal at 24,964 um2. A release
  run fails on any open item, so release 1.1 cannot pass the sign-off
  command's release bars while the goal is open.
- The release runs of 1.0.1 planted no fault in the clock report. It was
  seen to fail once by hand on constraints that put `axi_clk` 40 ps late
  (`runs/signoff_release_101.rst`, section 4), and both configurations
  now plant that fault (`axi_clk_late`), which a trial of the faults check
  caught.
- Whether one job of the sign-off command fits 47 GiB without swap is not
  known. Run 20 held up to 44.2 GiB and was stopped after nine checks,
  because a whole run at one job would take most of a day.
- The sign-off figures rest on the typical-only SRAM timing views and on
  the SRAMs' power from Liberty and the full-access figures, so slack,
  power and drop are estimates where the SRAMs take part. DRC is judged on
  139 of the die's 693 windows of 10 um.
- Hold at FF is +6.2 ps on the path from the chain 15 lockup latch
  (`axi_clk`) into `clk`, and under 10 ps on five more paths that start at
  a port or in `axi_clk`, in both databases. Paths within `clk` keep
  +14.6 ps or more (`doc/floorplan.rst`, section 6.1).
- The block has 2.7 times the planned 50,000 cells. Each engine
  synthesizes to about 24,000 to 31,000 cells against the estimate of
  10,000; the 16-row window of filter intermediates alone is 3,840
  flip-flops and about 12,000 cells an engine. Hold repair adds about
  14,000 buffers.
- The leakage ECO recovers 18% of the cells' leakage at TT; the SRAMs'
  typical views give 82% of the block's leakage, and no swap reaches them.
- The RTL proof of the sign-off command compares 377 of its 109,481
  points, all in the engines' decision registers, over 20,000 random
  cycles rather than by proof; the placed netlist is also proved equal to
  the RTL by the equivalence tool (`make equiv`).
- Seven mutants of the default draw survive; `runs/mutants.rst` shows for
  each why no port can change, and the check passes with them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `spr` |
| `tb/` | Top-level and engine testbenches, macro and cell simulation models, and the list of open items (`tb/pending`) |
| `model/` | Bit-exact reference model, case generator, scheduler cycle model |
| `tests/cases/` | Generated test cases (with their generator in `model/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, GDS |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | The project's own checks and small utilities |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, floorplan and clocking, integration notes, review record |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Building and testing

The project needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, coverage and mutants beside the flow through global placement, then the bench, placement and goals on the placed layout, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `scripts/run_bench.sh` | Every testbench run in Verilator |
| `make route` | Synthesis to routed layout, each stage rerun only when its inputs change |
| `make ir` | The flow's own static drop estimate of the routed layout, under the bumps of the sign-off configuration |
| `make eco` | The leakage-recovery ECO on the closed database, in `build/eco` |
| `make area-breakdown` | Cells, area and, with `POWER=` a sign-off run's `power/instances.tsv`, power of the netlist and the routed layout by cause, with the hold buffers by the class of path that they mend |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and Vt mix of both databases, checked against the routed block |
| `make signoff` | After a check of the machine's memory and swap (section Machine), both databases to GDS, the whole sign-off run on each with its memory sampled, and the project's own checks |
| `make signoff-release` | The same with the sign-off command's release bars, once the figures of both configurations stand in `runs/signoff.csv` |

CI runs `.ci/run`, which calls `make ci`.

A release is rebuilt from its commit in a clean clone, with `build/` empty
(or a link to an empty folder): `git checkout 209656d` for release 1.0.1
or `git checkout 8eedffa` for release 1.0, then `make gds eco` for both
databases, or `make signoff` for the whole sign-off. Releases 1.0 and
1.0.1 share the flow and build the same layout: runs 20 to 24 rebuilt it
from commits 16c82ae, 70454d4, a375c96 and 58507b5 with a DEF equal byte
for byte to that of run 15. The locked files that the sign-off command's
lock check compares against now hold the testbench and its pending list,
while release 1.0 keeps its open items in `signoff/pending`, so a whole
sign-off run of a release 1.0 checkout is expected to stop at the lock
check (not tried here); its databases rebuild as before. Release 1.0.1
passed it in runs 23 and 24.

## Machine

A whole run of the sign-off command needs more memory than a machine of
the project's kind has, which is 15 cores and 47 GiB without swap. The
command's own process holds up to 37 GiB, and the readers of the RTL
proof and the mutants check take 10 to 15 GiB each. The machine that
`make signoff` and `make signoff-release` need is listed below, as
measured in runs 21 to 24 (`runs/signoff_memory.rst`,
`runs/signoff_release_101.rst`).

| Resource | Need |
|---|---|
| Cores | 8 jobs of the sign-off command (`SIGNOFF_JOBS`), 8 threads of the flow (`THREADS`) |
| Memory and swap | 80 GiB together (`SIGNOFF_NEED_GIB`), the peak of 67.2 GiB with a margin, so a swap file of 33 GiB or more beside 47 GiB |
| Disk | 8 GB for `build/` after run 21, which built the closed database alone, and the swap file |
| Time | 6 to 10 minutes for the flow and the ECO, about 2 hours for each configuration's whole run (1 h 53 min to 2 h 26 min in runs 18 to 24), so about 4 to 4.5 hours for `make signoff` and the same again for `make signoff-release` (4 h 0 min in runs 23 and 24) |

Both targets check the memory and swap first and refuse to start below
the need, because a run that the kernel ends for memory gives no verdict.
One job stayed within 47 GiB as far as it ran, but a whole run at one
job would take most of a day, so it is no default. As root, a swap file
is added to such a machine by these commands:

```
fallocate -l 40G /swapfile
chmod 600 /swapfile
mkswap /swapfile
swapon /swapfile
```

`swapoff /swapfile` and removing the file undo it. The swap file does
not outlast a replaced machine, so it is added again on each new one.
