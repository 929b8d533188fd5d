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
| pixel clock at slow, 1.08 V, 125 C, with OCV | 8.51 ns | WNS -1.16 ns after global placement | r01 (8410c4d) |
| throughput, pixels per clock per plane | 1.99 or more | not yet measured | |
| latency, pin to pin | 10 cycles (12 at most) | not yet measured | |
| utilization at placement start | 50% | 50.0% | r01 |
| die aspect | 5:3 (1.66 to 1.673) | 1.668 (3171 x 1901 um) | r01 |
| cells | about 31,000 | 22,207 as placement starts, trim depth 32 | r01 |
| clock insertion / skew | 3.0 ns / 0.6 ns | not yet built | |
| static IR drop | 3% per rail | not yet analysed | |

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
