# Semarang-EEU

The Semarang-EEU is the edge enhancement and trapping engine of a printer's image path. It takes 4-bit CMYK pixels
two at a time over AXI4-Stream, keeps the four earlier lines of each plane in 16 SRAM macros, classifies every pixel
from its 5x5 window, thickens thin lines, trims solid interiors through programmable tables, traps the four planes
against each other, and sends a pulse width and justification for every pixel. It is built in IHP SG13G2 for a
117.5 MHz pixel clock, flat, as one level named `eeu`. Revision A is the full layout; revision B is its metal-only
respin on the spare cells, which suppresses trapping into thin black lines and flags early line starts.

![Routed layout of revision B, step 2 on run r14](runs/images/b01_final.png)

The picture is the flow's own view of the routing. Revision A (`runs/images/r14_final.png`) differs from it in a few
routed nets only.

## Targets and results

Revision A is signed off: run r14 (commit 258ea5e), built and checked by one `make signoff`, gave SIGNOFF PASS
for `eeu` (30 checks passed, DRC with 0 markers), and every own check passed on it (`runs/r14_full_signoff.rst`).
The run started from the placement stage of r13, whose synthesis and floorplan inputs it shares, and its faults
check and own checks ran on commit 2bf9c95, which fixed the spare check. Revision B is built from r14 and checked
without DRC; it is not signed off (below). Figures name their run; the records are in `runs/`.

| target | limit | revision A, r14 (commit 258ea5e) | revision B on r14 (step 2) | source |
|---|---|---|---|---|
| pixel clock at slow, 1.08 V, 125 C, with OCV and 0.25 ns uncertainty | 8.51 ns | met, +0.202 ns worst setup (`func`) | met, +0.075 ns | sign-off |
| hold at slow and fast, every mode | 0 ns or more | met, +0.063 ns worst (fast) | met, +0.062 ns | sign-off |
| scan shift and capture at 25 MHz | 40 ns | met, +3.84 ns setup | met, +3.83 ns | sign-off |
| throughput, pixels per clock per plane | 1.99 or more | 1.9991 (bench `workload`, 8 full lines) | bench passes | sign-off bench |
| latency, pin to pin | 10 cycles, 12 for a line's last beat | 10 and 12, asserted in every bench run | same bench assertions pass | sign-off bench, own check |
| mutants caught / coverage | 85% (70% control) / 90% lines and branches | pass / pass | 90% (100% control) / 100% (RTL runs of the patches) | sign-off |
| utilization at placement start, outline | 50%, 5:3 (1.66 to 1.673) | 50.0%, 3202.56 x 1924.02 um, aspect 1.6645, 6,161,790 um2 | frozen, unchanged | RTL freeze, sign-off |
| cells | about 32,000 placed with spares | 32,801 as placement ends (spares included), 40,121 final | no cell added, moved or removed | own count (`make cell-classes`), sign-off frozen |
| spare gates a change | at most 30 | | 14 (trap suppression), 25 (early start) | own count |
| base layers against revision A | no difference | | none on 10 layers, both steps | own XOR |
| equivalence to the RTL | proved | pass | step 2 pass against both patches (step 1 proved on r10 only) | sign-off |
| clock insertion / skew at slow | 3.0 ns / 0.6 ns | 2.716 ns / 0.582 ns over 7,361 sinks | 2.717 ns / 0.582 ns | own check (flow extraction) |
| slew, capacitance, fanout | Liberty and SDC limits | within every limit at every corner, ports buffered | within every limit | sign-off |
| antennas | ratio 200 at most | 0 nets over | 0 nets over | sign-off |
| routing | no router violation | pass | 6 Metal2 spacing faults beside ECO nets | sign-off |
| DRC / LVS | clean | 0 markers / clean (SRAMs as the kit's black boxes) | not run / clean | sign-off |
| static IR drop | 3% per rail | 0.066% (0.80 mV) | pass | sign-off |
| power on the workload | | 49.2 mW | pass | sign-off |
| spare cells | about 3.5% of cell area, 150 um | 3.64% of the final cell area, 124.7 um worst | same cells, 124.7 um | own check |
| scan | 8 chains, shift and capture | 8 chains of 925 or 926 cells, shift and capture with each clock pass | 8 chains, shift and capture with each clock pass | own check |
| TopMetal2 | nothing drawn | nothing drawn | nothing drawn | own check |

Revision B was built from r14's final database by `make revision-b` (both ECO steps to GDS, the spare count and the
base-layer XOR) and checked with `signoff run signoff/eeu_b.toml -D step=2 --only` every check but DRC, mutants,
coverage and record, since a full run with DRC takes 90 minutes. It is not signed off: its routing check found
6 Metal2 spacing faults between new ECO nets and their neighbours, DRC was not run, and step 1 was proved equal to
its RTL on r10's layout only (`runs/b01_metal_eco.rst`). Mutants and coverage of revision B's RTL come from
`make revision-b-bench` and a mutants run on the patched RTL.

## Status

RTL freeze is declared at commit 1243cfc (`runs/rtl_freeze.rst`); an RTL change since then needs a reason from a
report, a review or a failing test, and none was made.

Closed on revision A: the specification and reference model, the RTL and testbench (100% line and branch coverage),
constraints for the three modes, the floorplan, scan chains with a lockup latch, spare clusters, the scripted clock
trunk with its taps and balance, timing in every mode and corner, antennas, routing, LVS, power and IR drop.

Open, each with its row in `signoff/pending`:

* Revision B (`eeu_b`): 6 Metal2 spacing faults between new ECO nets and their neighbours, which the held route of
  the ECO leaves; DRC not run; step 1 proved on r10's layout only.
* `signoff-b`: revision B was checked with `signoff --only`, not by a full run.

Not in `signoff/pending`, since no check fails on them, but short of what we aimed for:

* Skew is 0.582 ns on r14, inside the 0.6 ns limit but 0.018 ns from it, where we wanted 0.05 ns. The balance is
  made once on estimated clock wires, and its error sets the margin (r13: 0.538 ns).
* The hold and delay cells (60,474 um2) keep part of the tree stage's 0.15 ns hold margin that sign-off does not
  need (+0.063 ns found); they were not recovered.
* A full `make signoff` from an empty build folder was not run in this session: r13 and r14 started from the
  placement and tree stages of earlier clones with the same synthesis and floorplan inputs.
* Revision A keeps `line_start_flag` and `line_full_flag` only in its RTL; the flow removes them as unloaded, so the
  B stepping rebuilds them from spare flops (25 spare cells for change 2 instead of about 10).

Later work and weaknesses are listed in the run records, the newest first: `runs/r14_full_signoff.rst`, `runs/b01_metal_eco.rst`,
`runs/r11_routed_eco.rst`.

## B stepping

The two changes are given for revision B in `doc/plan.rst` and `doc/interface.rst`. `eco/b1_trap_suppress.patch` and
`eco/b2_early_start.patch` change the RTL, model and testbench on a copy (`make revision-b-sources`), and
`make revision-b-bench` runs the whole bench of revision B with its directed test `+test=revision_b`. The
metal-only ECO is scripted in `eco/` on revision A's routed database, one step a change, on the spare cells only.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts configuration, the project's hooks and the hand-off rules |
| `eco/` | the B stepping: RTL patches and the metal-only ECO scripts |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `tests/` | own test inputs (`cases/`) and the damage scripts of the sign-off faults (`faults/`) |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and pictures |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed
off. It also needs OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks: signoff lock, design, bench, mutants and coverage, the bench's latency and throughput figures, the four-state check, the flow to global placement, `signoff --early` on the placed database and the floorplan check |
| `make final` | the flow to GDS into `build/flow` |
| `make signoff` | `make final`, then `signoff run signoff/eeu.toml --record` in full and the project's own checks: scan shift and capture, four-state simulation, clock insertion and skew, floorplan and outline, spare cells, TopMetal2, bench figures and the cell table; then revision B: its bench, both ECO steps to GDS with the spare count and base-layer XOR (each also on its failing case), and `signoff run signoff/eeu_b.toml` for each step. It fails unless every verdict is SIGNOFF PASS and every check passes |
| `make handoff` | the hand-off views of revision A from the final database: GDS, LEF, netlists, SPEF and Liberty at slow, typical and fast, and the SDC of each mode (`doc/integration.rst`) |
| `make revision-b-bench` | revision B's RTL from the patches in `eco/` and its whole bench |
| `make revision-b` | revision B's two ECO steps on revision A's final database, to GDS, with the spare count and the base-layer XOR |
| `make cell-classes` | cells and area by class at placement, after the tree and final |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
