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
the clean clones of runs 50, 55 and 58 rebuilt byte for byte. Every standard cell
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

**The current layout** is release 1.1's flow (area and power recovery)
on the RTL with the reset mend, and it is not a release and not signed
off. The mend (commits e3c9682 and 712c262) makes every register and read
value that one clock domain's reset clears and the other domain samples
change on reset only at an edge of its own clock, with all bits together,
through a registered copy of each synchronized reset; interface 5.1 and
5.2 give the edges, and `make reset-domain` checks them on the RTL
(`runs/reset_domains.rst`). It was laid out as a new layout, not by an
ECO, so no ECO patch or metal change exists for it. The flow at this
commit builds this layout: `make route`, `make eco` and `make signoff`
rebuild it, and runs 49, 52, 55 and 56 gave the same DEF byte for byte. It
has 148,906 cells and 25,715 um2 of standard cells, with the flow's setup
at +5.7 ps (SS) and hold at +16.3 ps (FF). The floorplan's rule sizes
the outline from the netlist, so the die is 321.030 x 201.420 um, 0.4 um
narrower and 0.3 um lower than release 1.0's.

- The **closed database**: `make signoff-closed` from a clean clone of
  commit de95d72 rebuilt it, and the whole run of the sign-off command
  (run 60) passed 27 checks, among them slack (setup +14.0 ps at SS, hold
  +13.8 ps at FF, in both modes), power (139.15 mW at TT), drop, DRC,
  LVS, equivalence, the RTL proof, the gate-level runs, the mutants and
  coverage with the present testbench, and the four checks of the
  timer's audit. It ended in `SIGNOFF OPEN` on the cell area goal alone,
  which `tb/pending` lists, and the own scripts passed on the same layout
  (record `runs/result_link.rst`, section 2). Run 55, from commit
  3d344a7 with the testbench before the result link checks, gave the same
  verdict and figures (`runs/reset_domains.rst`, section 5; figures in
  `runs/signoff.csv`).
- The **ECO database**: `make signoff-eco` in the clone of run 55,
  pulled to commit d808922 (run 58), rebuilt it, and the whole run of the sign-off command
  passed 28 checks, among them slack (setup +14.3 ps, hold +14.1 ps),
  power (138.76 mW), the RTL proof, equivalence, the gate-level runs,
  DRC, LVS, drop and frozen. It ended in `SIGNOFF OPEN` on three of the
  release's own goals, which `tb/pending` lists: power 138.76 mW against
  136.7 mW, leakage 1.0673 mW against 1.038 mW and cell area 25,714.9
  um2 against 25,440 um2. The own scripts passed on the same database
  (record `runs/reset_domains.rst`, section 4). The testbench of run 58
  predates the result link checks of commit de95d72; with them, the bench
  and gate-level runs passed on the same database, rebuilt byte for byte
  (run 61, a partial run, `runs/result_link.rst`, section 3). No whole
  run of the ECO database was made with the present testbench.
- The hand-off views of both databases are built and checked (run 56,
  `runs/handoff.rst`).

The figures of the current layout come from commits 3d344a7 (runs 55 to
57), d808922 (run 58) and de95d72 (runs 60 and 61), which differ in
records and the testbench only, and build the same layout byte for byte.

Before the mend, the same flow's layout (runs 35, 38 and 46, equal byte
for byte) had 149,268 cells and 25,686.7 um2 of cell area against
release 1.0's 158,530 and 26,503.2 um2, and 4,475 hold buffers against
13,959 (`runs/area_recovery.rst`). Its closed database passed every
check of the sign-off command but the area goal in runs 46 and 47, and a
partial run of its ECO database met the power and leakage goals (run 48,
`runs/signoff_11.rst`). Every figure in the table of section Targets and
results is release 1.0's. Releases 1.0 and 1.0.1 rebuild from their
commits (section Building and testing).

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
- `tb/pending`, the list of open items, was empty. The limits in
  `signoff/spr.limits.toml` were locked, and the sign-off command's lock
  check compared them. The locked files now hold the limits, the
  simulation models in `tb/models` and the pending list.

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
  locked files then held; the records name release 1.0 by its commit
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
reason from a report, a review or a failing test; the reset mend is the
one such change, and it synthesizes to 133,725 cells and 24,213 um2
after the scan swap. The leakage ECO needs no RTL or test change, and the
project holds no ECO patch.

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

- The current layout is not signed off: the whole runs of both
  databases ended in `SIGNOFF OPEN` (runs 55 and 58), on goals of the
  release's own that are listed as open. Neither database has had a
  release run, which fails on any open item.
- The release's own goals are missed on the current layout and listed in
  `tb/pending`. Power is 138.76 mW against 136.7 mW: the whole rise of
  2.1 mW over the layout before the mend is the clock network, where the
  tree builder placed 1,601 clock buffers against 1,406 for the new
  netlist with the flow unchanged. Leakage is 1.0673 mW against 1.038 mW:
  64% of the standard cells' leakage is in the clock gates, 2,730 of them
  SLVT, which the ECO keeps because the ECO database's configuration
  freezes the clock tree. No recovery was tried on this layout
  (`runs/reset_domains.rst`, section 4).
- The cell area goal of release 1.1, 25,440 um2, is missed on both
  databases: 25,715 um2 on the current layout, and 25,686.7 um2 before
  the mend (run 38), where ten changes of synthesis and the flow (runs 31
  to 34 and 40 to 44) came no more than 0.1% under it
  (`runs/area_recovery.rst`, sections 4, 6 and 7). Half of the area is
  the scan registers, and most of the rest is the logic of the row
  windows and the adders, which only an RTL change would reach. The
  closed configuration is named by its layout stage (`spr-routed`), so
  that the row does not hold CI's goals run on the placed layout
  (`spr-placed`). A release run fails on any open item, so release 1.1
  cannot pass the sign-off command's release bars while a goal is open.
- The outline of the current layout follows the mended netlist by the
  floorplan's rule and differs from release 1.0's by 0.4 um in width and
  0.3 um in height; a layout that holds release 1.0's outline was not
  made.
- The reset-domain check exercises only the earlier of the two edges that
  the interface allows for a fall of a reset, and no failure rate was
  computed for the copy flops that sample the synchronizers' outputs
  (`runs/reset_domains.rst`, section 6).
- The timer's audit of the exceptions takes about 75 minutes on release
  1.1's layouts against less on release 1.0's, so the configurations
  allow six times the default time-out (`patience = 6`); why it takes
  longer was not examined.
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
- In release 1.0, hold at FF is +6.2 ps on the path from the chain 15
  lockup latch (`axi_clk`) into `clk`, and under 10 ps on five more paths
  that start at a port or in `axi_clk`, in both databases; paths within
  `clk` keep +14.6 ps or more (`doc/floorplan.rst`, section 6.1). On the
  current layout the worst hold is +13.8 ps at FF, from the reference
  response port into the fetch unit (run 55).
- The block has 2.7 times the planned 50,000 cells. Each engine
  synthesizes to about 24,000 to 31,000 cells against the estimate of
  10,000; the 16-row window of filter intermediates alone is 3,840
  flip-flops and about 12,000 cells an engine. Hold repair added about
  14,000 buffers in release 1.0 and 4,315 on the current layout.
- The leakage ECO recovers 18% of the cells' leakage at TT in release 1.0
  and 16% on the current layout (0.204 to 0.172 mW by the flow's count);
  the SRAMs' typical views give 0.902 mW, over four fifths of the block's
  leakage, and no swap reaches them.
- The RTL proof of the sign-off command compares 376 of its 109,493
  points on the current layout (377 of 109,481 in release 1.0), all in
  the engines' decision registers, over 20,000 random cycles rather than
  by proof; the placed netlist is also proved equal to
  the RTL by the equivalence tool (`make equiv`).
- Seven mutants of the default draw survive, the same seven in release
  1.0 and in runs 55 and 60; `runs/mutants.rst` shows for each why no
  port can change, and the check passes with them.
- A one-line fault in the result link's load condition, outside the
  draw, passed every testbench run until commit de95d72 added two checks
  of the link, which fail on it (`runs/mutants.rst`, section 5). The
  consecutive-edge check waits 10,000 cycles for the units in flight to
  finish, a margin measured over 40 seeds (at most 2,587 cycles) and not
  proved; the partner that waits for `md_valid` runs in the lambdas run
  only.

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
| `make reset-domain` | The reset and AXI runs of the top testbench in the simulator, beside a check inside the block that the values crossing between the clock domains change on reset only at the stated edges of their own clock |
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
measured in runs 21 to 24, 50, 55 and 58 (`runs/signoff_memory.rst`,
`runs/signoff_release_101.rst`).

| Resource | Need |
|---|---|
| Cores | 8 jobs of the sign-off command (`SIGNOFF_JOBS`), 8 threads of the flow (`THREADS`) |
| Memory and swap | 80 GiB together (`SIGNOFF_NEED_GIB`): the peaks were 67.2 GiB in release 1.0's ECO run, 73.0 GiB in the ECO database's whole run 50, and 72.4 GiB and 78.2 GiB in runs 55 and 58, which shared the machine with a partial run and with CI, so a swap file of 33 GiB or more beside 47 GiB, and nothing large beside a whole run |
| Disk | 8 GB for `build/` after run 21, which built the closed database alone, and the swap file |
| Time | 4 to 10 minutes for the flow and the ECO; 1 h 53 min to 2 h 26 min for each configuration's whole run of release 1.0 (runs 18 to 24), and on the current layout 1 h 28 min for the closed one (run 55) and 2 h 8 min to 3 h 17 min for the ECO one (runs 58 and 50), where the timer's audit takes about 75 minutes; so about 4 to 5 hours for `make signoff` and the same again for `make signoff-release` |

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
