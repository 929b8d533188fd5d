# Semarang-EEU

The Semarang-EEU is the edge enhancement and trapping engine of a printer's image path. It takes 4-bit CMYK pixels
two at a time over AXI4-Stream, keeps the four earlier lines of each plane in 16 SRAM macros, classifies every pixel
from its 5x5 window, thickens thin lines, trims solid interiors through programmable tables, traps the four planes
against each other, and sends a pulse width and justification for every pixel. It is built in IHP SG13G2 for a
117.5 MHz pixel clock, flat, as one level named `eeu`.

![Routed layout of run r05](runs/images/r05_final.png)

## Targets and results

The design is not signed off. Figures are from the runs named in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| pixel clock at slow, 1.08 V, 125 C, with OCV | 8.51 ns | setup +0.007 ns (signoff, extracted) | r05 (ce35f13) |
| hold at slow and fast | 0 ns or more | -0.19 ns on 33 to 65 SRAM inputs (func) | r05 |
| throughput, pixels per clock per plane | 1.99 or more | 1.9991 (bench `workload`, 8 full lines) | signoff bench (b427229) |
| latency, pin to pin | 10 cycles, 12 at most | 10, asserted in every bench run | signoff bench (b427229) |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | signoff mutants (b427229) |
| coverage, lines and branches | 90% each | 100% and 100% | signoff coverage (b427229) |
| utilization at placement start | 50% | 50.0% | r02 |
| die aspect | 5:3 (1.66 to 1.673) | 1.6645 (3203 x 1924 um) | r02 |
| cells | about 31,000 (corrected to 26,000 at placement) | 25,633 at placement, 34,099 routed | r02, r05 |
| clock insertion / skew | 3.0 ns / 0.6 ns | 3.48 ns / 0.88 ns (own script, flow SPEF), stock tree builder | r05 |
| static IR drop | 3% per rail | 0.13% | r05 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | r05 |
| spare cells | about 3.5% of cell area, 150 um | 3.1% after the tree, 121 um | r04 |
| power on the workload | | 102.5 mW | r05 |

## Status

Closed: the specification, the reference model, the full RTL and the testbench (12 runs, 100% line and branch
coverage, 26 of 30 mutants caught), constraints for the three modes, and the flow to global placement on the
designed floorplan, where setup is met at the slow corner with ideal clocks (r02). A first routed GDS (r05) meets setup,
and scan chains with spare cells have run as a trial (r04).

Open: the scripted clock trunk (the stock tree misses the 3.0 ns insertion and 0.6 ns skew limits, r05), hold on the SRAM inputs, a routed
run with the scan chains and spares, DRC, gate simulation and equivalence, the full sign-off run, RTL freeze,
and the B stepping. `signoff/pending` lists each miss measured so far.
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
