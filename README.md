# Semarang-EEU

The Semarang-EEU is the edge enhancement and trapping engine of a printer's image path. It takes 4-bit CMYK pixels
two at a time over AXI4-Stream, keeps the four earlier lines of each plane in 16 SRAM macros, classifies every pixel
from its 5x5 window, thickens thin lines, trims solid interiors through programmable tables, traps the four planes
against each other, and sends a pulse width and justification for every pixel. It is built in IHP SG13G2 for a
117.5 MHz pixel clock, flat, as one level named `eeu`.

![Routed layout of run r10](runs/images/r10_final.png)

## Targets and results

The design is not signed off. The layout figures come from run r10 (commit fca137c), the routed GDS with the scan
chains, the spare cells and the scripted clock tree, checked by `signoff run` with every check but DRC and the
RTL-only ones. The full sign-off run, DRC included, was made on run r08 (commit 7e8c11c), and r10 was built to fix its misses.
The records are in `runs/`. The function figures come from the bench on the frozen RTL.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock at slow, 1.08 V, 125 C, with OCV | 8.51 ns | -0.21 ns on 8 enables of cloned input-port clock gates; every other path met | r10, sign-off |
| hold at slow and fast, every mode | 0 ns or more | met, +0.065 ns worst | r10, sign-off |
| throughput, pixels per clock per plane | 1.99 or more | 1.9991 (bench `workload`, 8 full lines) | sign-off bench |
| latency, pin to pin | 10 cycles, 12 for a line's last beat | 10 and 12, measured and asserted in every bench run | sign-off bench |
| mutants caught | 85%, 70% in control | 90% (27 of 30), 100% (20 of 20) | sign-off mutants, r08 |
| coverage, lines and branches | 90% each | 100% and 100%, no exclusions | sign-off coverage, r08 |
| utilization at placement start | 50% | 50.0% (623,682 um2 of cells) | RTL freeze |
| die and outline | 5:3 (1.66 to 1.673) | 3202.56 x 1924.02 um, aspect 1.6645 | RTL freeze |
| cells | about 31,000 (corrected to 26,000 at placement) | 25,633 at placement, 39,172 after global route | r10 |
| clock insertion / skew at slow | 3.0 ns / 0.6 ns | 2.77 ns / 0.56 ns over 7,361 sinks (own script, flow SPEF) | r10 |
| gate-level simulation, equivalence, RTL match | pass | pass (bench on the final netlist, scan_en held low) | r10, sign-off |
| static IR drop | 3% per rail | 0.06% | r10, sign-off |
| DRC and LVS | clean | DRC 0 markers (r08); LVS clean (SRAMs as the kit's black boxes, r10) | r08 and r10, sign-off |
| antennas | ratio 200 at most | 1 clock leaf net at 254.6 | r10, sign-off |
| slew and capacitance | Liberty limits | 12 pins over the slew limit, 18 over 300 fF at slow | r10, sign-off |
| spare cells | about 3.5% of cell area, 150 um | 2.99% of cell area after the tree and repair, 124 um | r10, own check |
| scan | 8 chains, shift and capture | 925 or 926 cells a chain, shift and capture pass | r10, own check |
| TopMetal2 | nothing drawn | nothing drawn | r10, own check |
| power on the workload | | 62.9 mW | r10, sign-off |

## Status

RTL freeze is declared at commit 1243cfc, with 623,682 um2 of cells as placement starts and a die of 3202.56 x
1924.02 um (5:3 outline, aspect 1.6645) from 50% utilization (`runs/rtl_freeze.rst`). Since then an RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification, the reference model, the RTL and the testbench (12 runs, 100% line and branch coverage),
constraints for the three modes, the floorplan, scan chains with a lockup latch and spare clusters, and the scripted
clock trunk with its taps and balance, which meets the insertion and skew limits on r10. A full sign-off run was
made on r08, and r10 carries its fixes to a new GDS.

Open: `signoff/pending` lists every miss of r10 with its figure: one antenna net, slew and capacitance on a few
nets, and the enables of the input port's cloned clock gates. DRC was not run on r10. The B stepping is later work.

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
| `make test` | the landing checks: signoff lock, design, bench, mutants and coverage, the bench's latency and throughput figures, the four-state check, the flow to global placement, `signoff --early` on the placed database and the floorplan check |
| `make final` | the flow to GDS into `build/flow` |
| `make signoff` | `make final`, then `signoff run signoff/eeu.toml` in full and the project's own checks: scan shift and capture simulation, four-state simulation, clock insertion and skew, floorplan and outline, spare cells, TopMetal2, bench figures |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan targets |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
