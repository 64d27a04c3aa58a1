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

## Status

The block is **not signed off**. The RTL, the testbench and the flow are
complete at full size, the layout is routed without router violations and
streamed to GDS, and a whole sign-off run has been made on it (run 9 of
`runs/runs.rst`, record `runs/signoff_first.rst`). Setup and hold are met
in both modes at every corner. The items that still fail are listed in
`signoff/pending` with their figures and under "Open" below.

RTL freeze: the RTL is frozen at commit 7e8f1b8. At freeze the block
synthesizes to 134,341 cells (35,954 registers) and 21,467 um2 of
standard cells, 24,273 um2 after the scan swap, beside 9,129 um2 of
macros; 53% starting utilization then gives a core of 319.3 x 199.5 um at
1.6:1. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` keeps
the table of runs and a record of each. Run 9 is the layout built from the
flow between commits b4aa44a and 119d052 on the RTL of 7e8f1b8, and run 10
the same netlist routed by the flow of 119d052; the bench figures come
from commit 3fa4aee. The slack figures rest on the typical-only SRAM
timing views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, func | 889 ps, setup slack >= 0 | +4.3 ps (run 9: +14.6 ps) | run 10, sign-off slack |
| AXI4-Lite clock, func | 1,778 ps | met (clk paths bind) | run 9, sign-off |
| Hold, func and shift, at SS, TT and FF | >= 0 | +8.8 ps (FF) | run 10, sign-off slack |
| Scan shift at 100 MHz | 10 ns | +4.59 ns setup, +8.8 ps hold | run 10, sign-off slack |
| Throughput | <= 5,000 cycles per CTU at 4 engines | 4,515 | bench `workload` |
| Engines | 3 or 4 | 4 (3 measured 6,714 against 6,667) | `runs/engines.rst` |
| SLVT share | <= 35% of cells | 4.6% (RVT 77.8%, LVT 17.6%) | run 9, `make vt-mix` |
| Outline | 1.6:1, 53% starting utilization | 319.3 x 199.5 um, 52.8% | run 9, `make check-floorplan` |
| Pins by edge, macros upright | as planned | no fault | run 9, `make check-floorplan` |
| Routing layers | signal M1 to M7, supply M8 and M9 | met | run 9, sign-off routing |
| Scan | 16 chains within 5% | 2,246 to 2,247 flops, all 16 shift | run 9, `make scan-shift` |
| Clock skew at port registers | 5% of the period or 30 ps of the mean | 14 ps worst | run 9, `make clock-report` |
| Static IR drop | <= 2% per rail | see `runs/signoff_first.rst` | run 9, sign-off |
| Cells | about 50,000 planned | 134,341 synthesized, 151,790 placed | run 9 |

## Open

- The sign-off command's items that still fail are listed in
  `signoff/pending`, each with its figure and cause.
- The block has 2.7 times the planned 50,000 cells. Each engine
  synthesizes to about 24,000 to 31,000 cells against the estimate of
  10,000; the 16-row window of filter intermediates alone is 3,840
  flip-flops and about 12,000 cells an engine.
- Leakage recovery to the product Vt mix is not yet done. RVT is already
  78% of the cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `spr` |
| `tb/` | Top-level and engine testbenches, macro and cell simulation models |
| `model/` | Bit-exact reference model, case generator, scheduler cycle model |
| `tests/cases/` | Generated test cases (with their generator in `model/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, GDS |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | The project's own checks and small utilities |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, floorplan and clocking, integration notes, review record |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Building and testing

The project needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, mutants and goals, the flow through global placement, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `scripts/run_bench.sh` | Every testbench run in Verilator |
| `make route` | Synthesis to routed layout, each stage rerun only when its inputs change |
| `make signoff` | The routed layout to GDS, the whole sign-off run and the project's own checks |

CI runs `.ci/run`, which calls `make ci`.
