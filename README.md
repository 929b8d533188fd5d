# Semarang-EEU

The Semarang-EEU is the edge enhancement and trapping engine of a printer's image path. It takes 4-bit CMYK pixels
two at a time over AXI4-Stream, keeps the four earlier lines of each plane in 16 SRAM macros, classifies every pixel
from its 5x5 window, thickens thin lines, trims solid interiors through programmable tables, traps the four planes
against each other, and sends a pulse width and justification for every pixel. It is built in IHP SG13G2 for a
117.5 MHz pixel clock, flat, as one level named `eeu`. Revision A is the full layout; revision B is its metal-only
respin on the spare cells, which suppresses trapping into thin black lines and flags early line starts. The 125 MHz
grade `eeu_g125` is revision B's function laid out anew for a pixel clock of 8.0 ns in the same outline and pins.

![Routed layout of revision A, run r19](runs/images/r19_final.png)

The picture is the flow's own view of the routing of revision A in run r19. Revision B (`runs/images/r19_b02_final.png`)
differs from it in a few routed nets only; the grade's is `runs/images/r19_g125_final.png`.

## State of the design

The RTL was mended at commit 314da32 for two faults, each shown by a test that failed before the mend: a pixel reset
at the `clk_reg` edge that completes a register access could hang the register port, and a `THRESHOLD` write while
pixels stream could mix two values in one pixel. Every level was then laid out and signed off again in run r19
(`runs/r19_rtl_mends.rst`), by the steps of `make signoff` started one by one as their inputs were built, at commit
2881f0c:

* SIGNOFF PASS with `--record` for `eeu`, `eeu_b-step1`, `eeu_b-step2` and `eeu_g125`, 30 checks each; DRC 0 markers
  with the kit's main and extra rules (862 rules) and LVS clean on all four; every figure written to
  `runs/signoff.csv`.
* Every own check passed or is open on a listed row: scan shift and capture, the four-state and reset race
  simulations, clock insertion and skew (0.548 ns on revision A, 0.542 ns on B step 2, 0.517 ns on the grade), spares,
  TopMetal2, the cell table, bench figures, pins against revision A and every failing case; the floorplan check is
  open on both layouts' listed utilization; `make mutant-proofs` gave 11 of 11.
* Revision A keeps its outline of RTL freeze (3202.56 x 1924.02 um) and its pins, so it drops into the same place in
  the chip; with the mends' 110 flops its utilization at placement start is 50.6% (listed, below). Its taps are now
  balanced as the grade's, and the `clk_pix` skew over every sink is 0.548 ns at the slow corner with sign-off's
  parasitics, within the 0.6 ns limit that the released layouts missed at 0.611 ns.
* Releases 1.0 to 1.1 (tags `v1.0` to `v1.1`) carry both faults; the release notes (`doc/release_notes.rst`) give
  them. No release has been declared on the mended design, and `make release` has not been run on it.

## 125 MHz grade

The grade `eeu_g125` is revision B's function laid out anew on all layers for a pixel clock of 8.0 ns (125 MHz),
in revision A's outline and with revision A's pins, so that it drops into the same place in the chip. Its layout
is run r19's, built by `make g125-final` with the grade's constraints (`constraints/g125`) and flow configuration
(`flow/g125.mk`); `make signoff-g125` signs it off.

* Sign-off: SIGNOFF PASS for `eeu_g125` with `--record` in run r19 (30 checks passed; frozen, rebuilt and levels not
  applicable, record written). DRC found 0 markers with the kit's main and extra rules, LVS is clean, and the own
  checks pass: clock, scan shift and capture, spares, TopMetal2, bench figures and pins against revision A; the
  floorplan check is open on the listed utilization of 50.6%.
* Highest pixel clock at the slow corner: 8.0 ns less the worst setup slack of +0.364 ns, so 7.64 ns
  (131 MHz), limited by the SRAM read of `u_lbuf_c3` into its retiming register
  (`u_lbuf_c3.retimed_word[63]`).
* Clock at the slow corner's parasitics: skew 0.517 ns over all 7,478 sinks, spare flops and SRAM clock pins
  included, against the grade's target of 0.55 ns (the 0.6 ns limit less 0.05 ns of margin); insertion 2.897 ns.
  The taps are balanced on the tree stage's estimate plus offsets from revision A's released extraction, and clock
  gates are cloned by halves (`doc/plan.rst`, Speed grade eeu_g125).
* Hold +0.040 ns at the fast corner, met by the repair at the tree and route stages; the grade has no repair
  stage on the routed database. Hold and delay cells take 70,990 um2, against revision A's 66,108 um2.
* No RTL change beyond revision B's two patches and the mends that every level carries.

## Targets and results

Figures are sign-off's unless the source says otherwise, from run r19 at commit 2881f0c: the sign-off runs
with `--record` (each run's figures are its row in `runs/signoff.csv`) and the own checks of `make signoff` on the
same layouts. The grade's limits are those of the first column but for the pixel clock (8.0 ns) and the skew target
(0.55 ns, the limit less 0.05 ns of margin).

| target | limit | revision A, r19 | revision B, r19 (step 2; step 1 where it differs) | 125 MHz grade, r19 | source |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--record`, 30 checks | SIGNOFF PASS with `--record`, 30 checks, each step | SIGNOFF PASS with `--record`, 30 checks | sign-off |
| pixel clock at slow, 1.08 V, 125 C, with OCV and 0.25 ns uncertainty | 8.51 ns | met, +0.911 ns worst setup (`func`) | met, +0.763 ns (step 1: +0.911 ns) | 8.0 ns: met, +0.364 ns (`func`); highest clock 7.64 ns | sign-off |
| hold at slow and fast, every mode | 0 ns or more | met, +0.063 ns worst (fast) | met, +0.065 ns (step 1: +0.063 ns) | met, +0.040 ns (fast) | sign-off |
| scan shift and capture at 25 MHz | 40 ns | met, +3.836 ns worst setup | met, +3.836 ns | met, +3.422 ns | sign-off |
| throughput, pixels per clock per plane | 1.99 or more | 1.9991 (bench `workload`, 8 full lines) | 1.9991 | 1.9991 (bench `workload` at 8.0 ns) | sign-off bench |
| latency, pin to pin | 10 cycles, 12 for a line's last beat | 10 and 12, asserted in every bench run | 10 and 12 | 10 and 12 (revision B's bench at 8.0 ns) | sign-off bench, own check |
| mutants caught / coverage | 85% (70% control) / 90% lines and branches | 93% (100% control) / 100% lines, 100% branches; survivors 22 and 31 proved by `make mutant-proofs` | 93% (100% control) / 100%, each step; the same survivors | 93% (100% control) / 99.7% lines, 99.6% branches (listed weakness) | sign-off, own proofs |
| utilization at placement start, outline | 50%, 5:3 (1.66 to 1.673) | **50.6% (0.5061), listed**; 3202.56 x 1924.02 um as at RTL freeze, aspect 1.6645 | frozen, unchanged | **50.6% (0.5059), listed**; revision A's outline, aspect 1.6645 | own check, sign-off |
| cells | about 32,000 placed with spares | 33,107 as placement ends (spares included), 41,139 final | 41,139: no cell added, moved or removed | 32,998 as placement ends, 41,387 final | own count (`make cell-classes`), sign-off frozen |
| spare gates a change | at most 30 | | 15 (trap suppression), 25 (early start) | | own count |
| base layers against revision A | no difference | | none on 10 layers, both steps | new layout on all layers; pins equal to A's (153 pins, 403 shapes, own check) | own XOR |
| equivalence to the RTL | proved | pass | pass, each step against its own patches | pass | sign-off |
| clock insertion / skew at slow | 3.0 ns / 0.6 ns | 2.874 ns / 0.548 ns over 7,475 sinks | 2.875 ns / 0.542 ns (step 1: 2.875 ns / 0.548 ns) | 2.897 ns / 0.517 ns (target 0.55 ns), over 7,478 sinks | own check, sign-off's slow parasitics |
| clock insertion / skew at fast | | 1.284 ns / 0.256 ns | 1.284 ns / 0.254 ns (step 1: 1.284 ns / 0.256 ns) | 1.365 ns / 0.309 ns | own check, sign-off's fast parasitics |
| slew, capacitance, fanout | Liberty and SDC limits | within every limit at every corner, ports buffered | within every limit | within every limit | sign-off |
| antennas | ratio 200 at most | 0 nets over | 0 nets over | 0 nets over | sign-off |
| routing | no router violation | pass | pass | pass | sign-off |
| DRC / LVS | clean | 0 markers with the kit's main and extra rules (862 rules) / clean (SRAMs as the kit's black boxes) | the same, both steps | 0 markers with the kit's main and extra rules (862 rules) / clean (SRAMs as the kit's black boxes) | sign-off |
| static IR drop | 3% per rail | 0.056% (0.67 mV) | 0.056% (0.67 mV) | 0.073% (0.88 mV) | sign-off |
| power on the workload | | 50.89 mW | 50.90 mW | 54.84 mW at 8.0 ns | sign-off |
| spare cells | about 3.5% of cell area, 150 um | 3.55% of the final cell area, 120.8 um worst | same cells, 120.8 um | 3.52% of the final cell area, 124.7 um worst | own check |
| scan | 8 chains, shift and capture | 8 chains of 939 or 940 cells, shift and capture with each clock pass | same | 8 chains of 939 or 940 cells, shift and capture pass | own check |
| TopMetal2 | nothing drawn | nothing drawn | nothing drawn | nothing drawn | own check |

## Status

RTL freeze is declared at commit 1243cfc (`runs/rtl_freeze.rst`). Since then the RTL changed once, at commit 314da32,
for the two faults above, each shown by a failing test (`make reset-race`, and the `THRESHOLD` case of the bench's
`traffic` run). Revision A's layout is run r19's.

Closed: the specification and reference model, the RTL and testbench, constraints for the three modes, the
floorplan, scan chains with a lockup latch, spare clusters, the scripted clock trunk with its taps and balance,
timing in every mode and corner, clock insertion and skew, antennas, routing, DRC, LVS, power and IR drop on
revision A; the B stepping's two changes as patches with their bench, the metal-only ECO of each on the spares, and
the sign-off of both steps; the 125 MHz grade's layout and sign-off.

Open items in `signoff/pending`, both rows of the project's own, which signoff does not read:

* `floorplan-utilization`: revision A's utilization at placement start is 0.5061, outside the floorplan check's
  0.005 around the specification's 50%. The outline stays as fixed at RTL freeze (3202.56 x 1924.02 um), so that
  revision A keeps its place in the chip and the grade keeps revision A's outline, and the mends added about 110
  flops. A larger outline would follow the sizing rule but move every pin of the block.
* `floorplan-g125-utilization`: the same on the grade, 0.5059.

The floorplan check passes these figures as open, not as met, and fails on any figure over the listed one.

Not in `signoff/pending`, since no check fails on them, but short of what we aimed for, or not yet shown:

* `make release` was not run on the mended design, and r19's layouts were not rebuilt a second time to show that
  they repeat. `make handoff` wrote the hand-off views of r19's layouts (revision A, B step 2 and the grade) and its
  checks of each mode's SDC and of the timing models passed; they were not compared further.
* `make reset-race` models a captured value as a clean 0 or 1 on the edge: a flop that resolves late, into the next
  cycle, is not modelled. It runs one clock phase, with the pixel reset held 100 ns and the plan's minimum of 60 ns,
  and deposits on a fixed list of the port's flops. The kit's clock-gate latch cannot be deposited; its capture of 1
  is modelled as a late pulse of the gated clock.
* The global-route capacitance of 0.24 fF/um on Metal4 and Metal5 comes from one net of the grade's first r19
  layout and one comparison; it was not fitted over many nets. Revision A's setup margin rose to +0.911 ns with it
  (+0.202 ns on the released layout), and its cell area to 855,960 um2 (833,013 um2), the mends' flops included.
* Hold and delay cells take 70,990 um2 on the grade and 66,108 um2 on revision A; the tree stage's 0.15 ns margin
  that sign-off does not need (+0.040 and +0.063 ns found) was not recovered.
* Revision A keeps `line_start_flag` and `line_full_flag` only in its RTL; the flow removes them as unloaded, so the
  B stepping rebuilds them from spare flops (25 spare cells for change 2 instead of about 10). On r19 every copy of
  `u_trap/centre_ink[5]` was at the fanout limit, and change 1 moved one of its loads behind a spare mux (15 spare
  cells).
* Three sign-off runs side by side at 3 threads each, with IHP's extra DRC rules, peaked at 38.5 GB of the
  machine's 47 GB in r19. The Makefile keeps 3, and no more than three runs at once.
* Mutants: every level's sign-off run of r19 caught 28 of 30 mutants (93%) and 20 of 20 in control logic; the two
  survivors, 22 and 31 of the present draw, are the changes that `make mutant-proofs` proves (`slot3_test_inverted`,
  `user_enable_high`). None of the survivors seen in any run changes a port: `make mutant-proofs` proves each
  survivor's change at the outputs of its unit, plane or line-buffer port, and the note Equivalent mutants gives the
  step to the ports. The draw of the present RTL numbers the changes differently from the draws of the releases.
* At the grade's 8.0 ns the bench reaches 99.7% of the lines and 99.6% of the branches: `ENABLE` cleared in the one
  cycle in which an early line start is held is not reached there (at 8.51 ns every run reaches 100%).

Later work and weaknesses are listed in the run records, the newest first: `runs/r19_rtl_mends.rst`,
`runs/r18_release.rst`, `runs/g04_grade_own_offsets.rst`, `runs/g03_grade_gate_halves.rst`,
`runs/g02_grade_tap_offsets.rst`, `runs/g01_grade_first_look.rst`, `runs/r17_release.rst`, `runs/r16_release.rst`,
`runs/r15_release.rst`, `runs/b02_held_patches.rst`, `runs/r14_full_signoff.rst`, `runs/b01_metal_eco.rst`,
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
| `constraints/` | SDC for the modes `func`, `shift` and `capture`; the 125 MHz grade's in `constraints/g125/` |
| `flow/` | OpenROAD-flow-scripts configuration, the project's hooks and the hand-off rules |
| `eco/` | the B stepping: RTL patches and the metal-only ECO scripts |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `tests/` | own test inputs (`cases/`) and the damage scripts of the sign-off faults (`faults/`) |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and pictures |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed
off. It also needs OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 kit in `$PDK_ROOT`, and SymbiYosys with Yices for the mutant proofs.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks: signoff lock, design, bench, mutants and coverage, the bench's latency and throughput figures, the four-state check, the reset race simulation, the flow to global placement, `signoff --early` on the placed database and the floorplan check (a utilization at placement start outside 0.005 of 50% fails unless `signoff/pending` lists it, and a higher one fails) |
| `make reset-race`, `make reset-race-b` | the register port against a pixel reset at each of the three `clk_reg` edges up to the one that completes a read of `REVISION` and a write of `THRESHOLD`, with every combination of the port's split captures deposited (`tb/eeu_reset_race_tb.sv`, Icarus with the kit's models), on revision A's sources and on both B steps' |
| `make bench-sweep` | every run of revision A's bench and of both B steps' benches, with the B steps' extra run, at clk_pix 8.51, 8.25, 8.0, 7.75 and 7.5 ns (`BENCH_PERIODS`), built with Verilator as signoff builds the bench; first `scripts/clock_phase_bound.py` checks that the bench's clock-phase wait ends at every pixel period from 7.5 to 8.51 ns. 190 runs take about 2.5 minutes at 6 threads, and CI runs them after the landing checks. When bench edits move the context of the patches in `eco/`, `scripts/refresh_eco_patches.sh` writes them again |
| `make final` | the flow to GDS into `build/flow` |
| `make signoff` | revision A's flow and the grade's side by side; revision B's bench and both ECO steps to GDS with the spare count and base-layer XOR; then `signoff run signoff/eeu.toml --record`, `signoff run signoff/eeu_b.toml --record` for each B step and `signoff run signoff/eeu_g125.toml --record`, at most three at once (`SIGNOFF_SIDE_LIMIT`) with `SIGNOFF_SIDE_JOBS` threads each, the grade's starting when one of the others ends; then the own checks: scan shift and capture, four-state simulation, the reset race on revision A and both B steps, clock insertion and skew (with its failing cases of a tighter limit and a stale row), floorplan and outline, spare cells, TopMetal2, bench figures, the cell table, the failing cases of the spare count and the XOR, scan shift, clock tree, spares and TopMetal2 on revision B; the grade's scan shift, clock tree, floorplan, spares, TopMetal2, pins against revision A with their failing case, and bench figures; the clock check on B step 1; and `make mutant-proofs`. It fails unless every verdict is SIGNOFF PASS and every check passes; a check that passes with a miss listed in `signoff/pending` is counted as open in its summary. Before the grade it took 3.5 hours from an empty build folder in r15 (70 minutes to GDS, 137 for the rest, on 15 cores with 5 threads a sign-off run). With the grade and the extra DRC rules it has not been run as one command: in r19 its steps, started by hand as their inputs were built, took about 57 minutes for each sign-off run at 3 threads (60 and 46 minutes for the B steps) after the layouts |
| `make release` | `make signoff` with signoff's release bars: all four sign-off runs take `--release` (nothing may be open, each design's own bench alone judges mutants and coverage, the release-only fault is planted, and DRC leaves out IHP's extra rules on a design of over 10,000 cells) and do not record, so each run's record check compares its figures with its row in `runs/signoff.csv`. The summary lists every step as passed, failed or not run, with each sign-off run's verdict, and the machine's used memory is sampled once a minute into `build/signoff/memory.csv`. With the grade it took 3 hours 49 minutes from an empty build folder in r18 (71 minutes to revision A's and the grade's GDS side by side, 18 for revision B's ECO, 98 for the four sign-off runs at 3 threads each, 13 for the own checks and 22 for `make mutant-proofs`); without the grade, 2 hours 22 minutes in r17. It has not been run on the mended design |
| `make check-release-sha1` | compares this build's databases (revision A's stages, both B steps' final ones) with those of release 1.1 in `runs/release_sha1.txt` (a build of the present commit differs from them, since its RTL and layouts do): the layout of each (the DEF that openroad writes, with the route guides at global route) and the database itself except at global route; `make check-release-sha1-case` sees it fail on one wrong hash, one moved cell and one moved route guide |
| `make check-clock-tree` | `clk_pix` insertion delay and skew over every sink, SRAM clock pins included, with the flow's extraction scaled as sign-off scales it: limits at the slow corner, figures at the fast one. A figure over a limit fails unless `signoff/pending` lists it (then it is open), a worse one fails, and so does a row that still stands for a figure within its limit; `make check-clock-tree-case` sees it fail over a limit of 0.5 ns without a row, and with a stale row |
| `make g125-sources`, `make g125-bench` | the 125 MHz grade's design file from B step 2's sources with `clk_pix` at 8.0 ns, and its function checks (`signoff run signoff/eeu_g125.toml --only lock,design,bench,coverage,mutants`) |
| `make g125-final`, `make g125-TARGET` | the grade's layout into `build/g125/flow` with its own constraints and flow configuration; any flow target of the Makefile (`g125-place`, `g125-grt`, `g125-images`, `g125-check-floorplan`, `g125-cell-classes` and so on) runs for the grade as `g125-TARGET`. g03 took 52 minutes from the tree stage on 8 threads, r19 about 20 from global route |
| `make signoff-g125`, `make g125-signoff` | the grade's sign-off run (`signoff run signoff/eeu_g125.toml --record`, after its layout and the LEF abstracts of revision A and the grade); `make g125-signoff` runs the grade alone: its flow, sign-off and own checks, with a summary. g03's sign-off run took 85 minutes on 8 threads, r19's 59 minutes on 3 |
| `make g125-scan-shift`, `g125-check-clock-tree`, `g125-check-spares`, `g125-check-topmetal2`, `g125-bench-figures` | revision A's own checks on the grade's layout; the clock check binds skew at the grade's target of 0.55 ns |
| `make g125-check-pins`, `make g125-check-pins-case` | the grade's LEF abstract against revision A's (`scripts/check_pins.py`): size, and every pin's name, direction, use, layers and shapes; the case moves `clk_pix` by one track and must fail |
| `make g125-path-classes` | the worst setup paths of the grade by class (position to address copies, SRAM read to retiming, trap decision, the rest) with the extraction scaled as sign-off scales the slow corner (`PATH_STAGE`, `PATH_PARASITICS` for another stage) |
| `make g125-handoff` | the grade's hand-off views into `build/handoff/g125`, as `make handoff` writes revision A's |
| `make handoff` | the hand-off views of both revisions and of the grade into `build/handoff/a`, `build/handoff/b` and `build/handoff/g125`: GDS, LEF, netlists, SPEF and Liberty at slow, typical and fast (each corner's model in a session of its own), and the SDC of each mode (`doc/integration.rst`) |
| `make mutant-proofs` | the equivalence proofs of the mutants that survive the bench (4, 11, 21, 30 and 32 of the releases' draws, 22 and 31 of the present RTL's) and the failing case of each miter, with SymbiYosys, as the note Equivalent mutants describes; about 20 minutes on one thread, most of it in the failing case of mutant 32's miter; `make release` runs it (22 minutes in r18) |
| `make revision-b-bench` | revision B's RTL from the patches in `eco/` and its whole bench |
| `make revision-b` | revision B's two ECO steps on revision A's final database, to GDS, with the spare count and the base-layer XOR. Where every copy of a signal is at the fanout limit, the ECO moves one load behind a spare mux2 used as a buffer |
| `make cell-classes` | cells and area by class at placement, after the tree and final |
| `make hold-cells`, `make g125-hold-cells` | the final layout's hold and delay cells by the sinks that they delay (unit and pin class, `scripts/hold_cells_by_sink.tcl`), and each SRAM's clock arrival at the fast corner against the registers that launch its write data, with the hold slack and data delay at its `A_DIN` pins (`scripts/sram_write_clock.tcl`); `make hold-cells-case` sees both fail without a database |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
