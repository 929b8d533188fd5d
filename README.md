# Semarang-EEU

The Semarang-EEU is the edge enhancement and trapping engine of a printer's image path. It takes 4-bit CMYK pixels
two at a time over AXI4-Stream, keeps the four earlier lines of each plane in 16 SRAM macros, classifies every pixel
from its 5x5 window, thickens thin lines, trims solid interiors through programmable tables, traps the four planes
against each other, and sends a pulse width and justification for every pixel. It is built in IHP SG13G2 for a
117.5 MHz pixel clock, flat, as one level named `eeu`.

![Placed layout](runs/images/placed.png)

## Targets and results

The design is not signed off. Figures are from the runs named in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| pixel clock at slow, 1.08 V, 125 C, with OCV | 8.51 ns | WNS +0.62 ns after global placement, ideal clocks | r02 (1243cfc) |
| hold at slow and fast | 0 ns or more | -0.55 ns on 1,024 SRAM inputs before repair | r02 |
| throughput, pixels per clock per plane | 1.99 or more | 1.9991 (bench `workload`, 8 full lines) | signoff bench (57c3131) |
| latency, pin to pin | 10 cycles, 12 at most | 10, asserted in every bench run | signoff bench (57c3131) |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | signoff mutants (b427229) |
| coverage, lines and branches | 90% each | 100% and 100% | signoff coverage (b427229) |
| utilization at placement start | 50% | 50.0% | r02 |
| die aspect | 5:3 (1.66 to 1.673) | 1.6645 (3203 x 1924 um) | r02 |
| cells | about 31,000 (corrected to 26,000) | 25,633 as placement starts, trim depth 64 | r02 |
| clock insertion / skew | 3.0 ns / 0.6 ns | no clock tree yet | |
| static IR drop | 3% per rail | not analysed yet | |
| spare cells | 3.5% of cell area, 150 um | not placed yet | |

## Status

Closed: the specification, the reference model, the full RTL and the testbench (12 runs, 100% line and branch
coverage, 26 of 30 mutants caught), constraints for the three modes, and the flow to global placement on the
designed floorplan, where setup is met at the slow corner with ideal clocks (r02). The flow through clock tree and
global route (r03), and scan chains with spare cells (r04), have run as trials.

Open: the scripted clock trunk (the stock tree misses the 3.0 ns insertion and 0.6 ns skew limits, r03), detailed
routing, GDS, extraction and the full sign-off run in every mode, static IR drop, RTL freeze, and the B stepping.
The design is not signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed
off. It also needs OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks: signoff lock, design and bench, the four-state check, the flow to global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan targets |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
