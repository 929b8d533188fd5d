# Semarang-EEU

The Semarang-EEU is the edge enhancement and trapping engine of a printer's image path. It takes 4-bit CMYK pixels
two at a time over AXI4-Stream, keeps the four earlier lines of each plane in 16 SRAM macros, classifies every pixel
from its 5x5 window, thickens thin lines, trims solid interiors through programmable tables, traps the four planes
against each other, and sends a pulse width and justification for every pixel. It is built in IHP SG13G2 for a
117.5 MHz pixel clock, flat, as one level named `eeu`. Revision A is the full layout; revision B is its metal-only
respin on the spare cells, which suppresses trapping into thin black lines and flags early line starts. The 125 MHz
grade `eeu_g125` is revision B's function laid out anew for a pixel clock of 8.0 ns in the same outline and pins.

![Routed layout of revision B, step 2, release run r15](runs/images/b02_final.png)

The picture is the flow's own view of the routing of revision B (release run r15; release runs r16 to r18 rebuilt
the same database). Revision A (`runs/images/r14_final.png`, the same layout as r15's to r18's) differs from it in a
few routed nets only.

## Release 1.1

Release 1.1 adds the 125 MHz grade `eeu_g125` and is declared at the commit that adds this section (tag `v1.1`).
Release run r18 (`runs/r18_release.rst`) ran `make release` once, at commit 0ee0ef8, in a fresh clone with an empty
build folder, and ended with `sign-off steps: 31 passed, 3 open (listed in signoff/pending), 0 failed, 0 not run`
in 3 hours 49 minutes:

* SIGNOFF PASS with `--release` for `eeu`, `eeu_b-step1`, `eeu_b-step2` and `eeu_g125`, 31 checks each, every
  figure equal to its row in `runs/signoff.csv` (the grade's from g03's `--record` run). DRC 0 markers with the
  kit's main rules on all four; the grade's five planted faults, the release-only `scan_lockup_removed` among them,
  were caught.
* Every own check of the grade passed: scan shift and capture, clock (skew 0.544 ns against its 0.55 ns target,
  insertion 2.905 ns), floorplan, spares, TopMetal2, pins against revision A (153 pins, 403 shapes) with their
  failing case, and bench figures. The grade has nothing listed in `signoff/pending`.
* The three open steps are the clock checks of revision A and of B steps 2 and 1: skew 0.611 ns at the slow
  corner against the 0.6 ns limit, listed since 1.0.2. Their layouts are kept.
* `make mutant-proofs` ran in the release: 11 of 11 proofs and failing cases gave their expected result.
* Revisions A and B are unchanged: `make check-release-sha1` found all 16 databases of r18 equal to the released
  ones. The grade's final database equals g03's byte for byte.
* Used memory peaked at 30.0 GB (three sign-off runs side by side), against 31.3 GB in r16.

The release commit differs from r18's commit only in the records and documents, and in two report targets
(`make hold-cells`, `make g125-hold-cells`, with their scripts) that `make release` does not run. The release notes
(`doc/release_notes.rst`) hold 1.1 and every release before it.

## 125 MHz grade

The grade `eeu_g125` is revision B's function laid out anew on all layers for a pixel clock of 8.0 ns (125 MHz),
in revision A's outline and with revision A's pins, so that it drops into the same place in the chip. Its layout is
run g03 (commit a39bc29, `runs/g03_grade_gate_halves.rst`), built by `make g125-final` with the grade's constraints
(`constraints/g125`) and flow configuration (`flow/g125.mk`); `make signoff-g125` signs it off.

* Sign-off: SIGNOFF PASS for `eeu_g125` with `--release` in release run r18 (31 checks passed; frozen, rebuilt and levels not applicable), and with `--record` on g03's layout at commit a39bc29 (30 checks, 85 minutes on 8 threads), whose figures are the grade's row in `runs/signoff.csv`. DRC found 0 markers with the kit's main and extra rules, LVS is clean, and the own checks pass: clock, scan shift and capture, spares, TopMetal2, floorplan, bench figures and pins against revision A.
* Highest pixel clock at the slow corner: 8.0 ns less the worst setup slack of +0.270 ns, so 7.73 ns (129 MHz),
  limited by the line-buffer controller's byte index copy of channel 4 into the Y plane's window register
  (`u_lbuf_ctrl.g_channel[4].index_copy[1]` to `u_window_y.win[65]`). The SRAM read data into its retiming
  registers follows at +0.396 ns and the position register into the address copies at +0.444 ns.
* Clock at the slow corner's parasitics: skew 0.544 ns over all 7,364 sinks, spare flops and SRAM clock pins
  included, against the grade's target of 0.55 ns (the 0.6 ns limit less 0.05 ns of margin); insertion 2.905 ns.
  The taps are balanced on the tree stage's estimate plus offsets from revision A's extraction, and clock gates
  are cloned by halves (`doc/plan.rst`, Speed grade eeu_g125).
* Hold +0.072 ns at the fast corner, met by the repair at the tree and route stages; the grade has no repair stage
  on the routed database, because there is nothing for it to repair. Hold and delay cells take 67,675 um2, against
  revision A's 60,474 um2.
* No RTL change beyond revision B's two patches: no path class needed one.

The grade is released in 1.1 (above).

## Targets and results

Figures are sign-off's unless the source says otherwise, from release run r18 (commit 0ee0ef8), which ran
`make release`: signoff with `--release` on all four runs. Its databases of A and B are identical to r17's, r16's
and r15's (global route aside in r15), and r15's to r14's (commit 258ea5e), so the records of r14 to r17 hold for
them. The 125 MHz grade's column is from its layout g03 (commit a39bc29), whose final database r18 rebuilt byte for
byte; its sign-off figures are r18's, equal to those of g03's run with `--record`. Its limits are those of the
first column but for the pixel clock (8.0 ns) and the skew target (0.55 ns, the limit less 0.05 ns of margin).

| target | limit | revision A, r18 | revision B, r18 (step 2; step 1 where it differs) | 125 MHz grade, g03 (commit a39bc29), r18 | source |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks | SIGNOFF PASS with `--release`, 31 checks, each step | SIGNOFF PASS with `--release`, 31 checks (r18); with `--record`, 30 checks (g03 at a39bc29) | sign-off |
| pixel clock at slow, 1.08 V, 125 C, with OCV and 0.25 ns uncertainty | 8.51 ns | met, +0.202 ns worst setup (`func`) | met, +0.075 ns (step 1: +0.202 ns) | 8.0 ns: met, +0.270 ns (`func`); highest clock 7.73 ns | sign-off |
| hold at slow and fast, every mode | 0 ns or more | met, +0.062 ns worst (fast) | met, +0.062 ns | met, +0.072 ns (fast) | sign-off |
| scan shift and capture at 25 MHz | 40 ns | met, +3.84 ns setup | met, +3.83 ns | met, +3.39 ns (recovery; setup +5.38 ns) | sign-off |
| throughput, pixels per clock per plane | 1.99 or more | 1.9991 (bench `workload`, 8 full lines) | 1.9991 | 1.9991 (bench `workload` at 8.0 ns) | sign-off bench |
| latency, pin to pin | 10 cycles, 12 for a line's last beat | 10 and 12, asserted in every bench run | 10 and 12 | 10 and 12 (revision B's bench at 8.0 ns) | sign-off bench, own check |
| mutants caught / coverage | 85% (70% control) / 90% lines and branches | 90% (100% control) / 100%; every survivor proved equivalent | 90% (100% control) / 100%, by B's own bench alone | 90% (100% control) / 99.7% lines, 99.6% branches (listed weakness) | sign-off, own proofs |
| utilization at placement start, outline | 50%, 5:3 (1.66 to 1.673) | 50.0%, 3202.56 x 1924.02 um, aspect 1.6645 | frozen, unchanged | 50.0%, 3202.56 x 1924.02 um given (revision A's), aspect 1.6645 | sign-off |
| cells | about 32,000 placed with spares | 32,801 as placement ends (spares included), 40,121 final | 40,121: no cell added, moved or removed | 32,889 as placement ends, 40,754 final | own count (`make cell-classes`, r14), sign-off frozen |
| spare gates a change | at most 30 | | 14 (trap suppression), 25 (early start) |  | own count |
| base layers against revision A | no difference | | none on 10 layers, both steps | new layout on all layers; pins equal to A's (153 pins, 403 shapes, own check) | own XOR |
| equivalence to the RTL | proved | pass | pass, each step against its own patches | pass | sign-off |
| clock insertion / skew at slow | 3.0 ns / 0.6 ns | 2.795 ns / **0.611 ns, over the limit** (listed miss), over 7,361 sinks | 2.796 ns / **0.611 ns, over** (step 1: 2.795 ns / 0.611 ns) | 2.905 ns / 0.544 ns (target 0.55 ns), over 7,364 sinks | own check, sign-off's slow parasitics (the layouts of r16 to r18) |
| clock insertion / skew at fast | | 1.351 ns / 0.376 ns | 1.351 ns / 0.376 ns | 1.354 ns / 0.329 ns | own check, sign-off's fast parasitics |
| slew, capacitance, fanout | Liberty and SDC limits | within every limit at every corner, ports buffered | within every limit | within every limit; clock pins 100 ps at most (typical) | sign-off |
| antennas | ratio 200 at most | 0 nets over | 0 nets over | 0 nets over | sign-off |
| routing | no router violation | pass | pass | pass | sign-off |
| DRC / LVS | clean | 0 markers with the kit's main rules (r16 to r18, release); 0 with the main and extra rules (r15) / clean (SRAMs as the kit's black boxes) | the same, both steps | 0 markers with the kit's main rules (r18, release) and with the main and extra rules (862 rules, g03) / clean (SRAMs as the kit's black boxes) | sign-off |
| static IR drop | 3% per rail | 0.0665% (0.80 mV) | 0.0665% | 0.0667% (0.80 mV) | sign-off |
| power on the workload | | 49.25 mW | 49.26 mW | 53.64 mW at 8.0 ns | sign-off |
| spare cells | about 3.5% of cell area, 150 um | 3.64% of the final cell area (r14), 124.7 um worst | same cells, 124.7 um | 3.59% of the final cell area, 124.7 um worst | own check |
| scan | 8 chains, shift and capture | 8 chains of 925 or 926 cells, shift and capture with each clock pass | same | 8 chains of 925 or 926 cells, shift and capture pass | own check |
| TopMetal2 | nothing drawn | nothing drawn | nothing drawn | nothing drawn | own check |

## Status

RTL freeze is declared at commit 1243cfc (`runs/rtl_freeze.rst`); an RTL change since then needs a reason from a
report, a review or a failing test, and none was made. Revision A is frozen at r14's layout.

Closed: the specification and reference model, the RTL and testbench, constraints for the three modes, the
floorplan, scan chains with a lockup latch, spare clusters, the scripted clock trunk with its taps and balance,
timing in every mode and corner, antennas, routing, DRC, LVS, power and IR drop on revision A; the B stepping's
two changes as patches with their bench, the metal-only ECO of each on the spares, and the sign-off of both steps;
the hand-off views of both revisions.

Open items in `signoff/pending`, both rows of the project's own, which signoff does not read:

* `clock-tree-skew`: `clk_pix` skew over every sink at the slow corner is 0.611 ns on revision A, over the 0.6 ns
  limit. Until this release it was measured on the flow's nominal extraction (0.582 ns); sign-off extracts the slow
  corner with 1.12 times that capacitance, and the check now reads the parasitics as sign-off has them. The released
  layout is kept. The earliest sink is a spare flop (2.184 ns); without the 190 spare flops on `clk_pix` the skew
  would be 0.569 ns.
* `clock-tree-b-skew`: the same figure on revision B step 2 (0.611 ns), and on step 1, which the check does not read.

The clock check passes these figures as open, not as met, and fails on any figure over the listed one.

Signoff's release bars (`make release`) pass on both revisions (r16 to r18) and on the grade (r18).

Not in `signoff/pending`, since no check fails on them, but short of what we aimed for:

* Revision B's setup margin is +0.075 ns against revision A's +0.202 ns: step 2 loads the input unit's state bits,
  which feed the line-buffer address copies, A's binding paths.
* The hold and delay cells (60,474 um2) keep part of the tree stage's 0.15 ns hold margin that sign-off does not
  need (+0.062 ns found); they were not recovered.
* Revision A keeps `line_start_flag` and `line_full_flag` only in its RTL; the flow removes them as unloaded, so the
  B stepping rebuilds them from spare flops (25 spare cells for change 2 instead of about 10).
* Three sign-off runs side by side at 3 threads each peaked at 31.3 GB of the machine's 47 GB in `make release`
  (r16; 29.1 GB in r17, 30.0 GB in r18 with the grade's run as the fourth); at 5 threads each, `make signoff` used
  up to 47 GB (r15). The Makefile keeps 3, and no more than three runs at once.
* Every run catches 27 of 30 mutants, one above the bar of 26, and which three survive varies from run to run
  (r17's record lists 11 runs). None of the five survivors seen (4, 11, 21, 30, 32) changes a port, so no test can
  catch them: `make mutant-proofs` proves 21 and 30 at the outputs of their unit, 4 and 32 at their plane's and 11
  at its line-buffer port's, and the note Equivalent mutants gives the step to the ports. signoff's own proofs of
  them end within seconds, not at a time-out, so `patience` does not help (one run of revision A with
  `patience = 4` gave the same survivors); a mutant is set aside or proved in one run and survives in another.
* At the grade's 8.0 ns the bench reaches 99.7% of the lines and 99.6% of the branches: `ENABLE` cleared in the one
  cycle in which an early line start is held is not reached there (at 8.51 ns every run reaches 100%).

The 125 MHz grade has nothing listed in `signoff/pending`. Short of what we aimed for, or not yet shown:

* Its skew meets the target of 0.55 ns by 6 ps (0.544 ns on g03). The trial g04 balanced the taps on offsets from
  the grade's own extraction: skew 0.534 ns, but setup 42 ps worse, so it was not kept. Its two ends lie inside
  taps: the earliest sink (`u_regs/wdata[2]`) is 0.38 ns before its gated tap's mean. A wider margin needs that
  branch balanced within its tap, not another offset table (`runs/g04_grade_own_offsets.rst`).
* Hold and delay cells take 67,675 um2 on g03, 12% more than revision A's 60,474 um2, nearly all added at the tree
  stage. `make hold-cells` puts 3,830 um2 of the increase on the SRAMs' write data and the rest on the line buffers'
  and planes' registers. At the fast corner the SRAM clock arrives only 18 ps later against its write-data registers
  than on revision A, while the mean hold slack at those pins is +0.330 ns against A's +0.255 ns: the extra cells are
  margin, not need. Where it comes from was not traced, and the cells were not recovered (`doc/plan.rst`, Hold and
  the post-route repair).
* g03 was built from the tree stage on g02's synthesis, floorplan and placement. Builds of the grade from an empty
  build folder, at commit 670c743 and in release run r18, gave a final database equal to g03's byte for byte; the
  GDS files' bytes differ and were not compared further.
* The grade keeps the bench's coverage gap at 8.0 ns (one branch, below).

Later work and weaknesses are listed in the run records, the newest first: `runs/r18_release.rst`,
`runs/g04_grade_own_offsets.rst`, `runs/g03_grade_gate_halves.rst`,
`runs/g02_grade_tap_offsets.rst`, `runs/g01_grade_first_look.rst`, `runs/r17_release.rst`, `runs/r16_release.rst`, `runs/r15_release.rst`,
`runs/b02_held_patches.rst`, `runs/r14_full_signoff.rst`, `runs/b01_metal_eco.rst`, `runs/r11_routed_eco.rst`.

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
| `make test` | the landing checks: signoff lock, design, bench, mutants and coverage, the bench's latency and throughput figures, the four-state check, the flow to global placement, `signoff --early` on the placed database and the floorplan check |
| `make bench-sweep` | every run of revision A's bench and of both B steps' benches, with the B steps' extra run, at clk_pix 8.51, 8.25, 8.0, 7.75 and 7.5 ns (`BENCH_PERIODS`), built with Verilator as signoff builds the bench; first `scripts/clock_phase_bound.py` checks that the bench's clock-phase wait ends at every pixel period from 7.5 to 8.51 ns. 190 runs take about 2.5 minutes at 6 threads, and CI runs them after the landing checks. When bench edits move the context of the patches in `eco/`, `scripts/refresh_eco_patches.sh` writes them again |
| `make final` | the flow to GDS into `build/flow` |
| `make signoff` | revision A's flow and the grade's side by side; revision B's bench and both ECO steps to GDS with the spare count and base-layer XOR; then `signoff run signoff/eeu.toml --record`, `signoff run signoff/eeu_b.toml --record` for each B step and `signoff run signoff/eeu_g125.toml --record`, at most three at once (`SIGNOFF_SIDE_LIMIT`) with `SIGNOFF_SIDE_JOBS` threads each, the grade's starting when one of the others ends; then the own checks: scan shift and capture, four-state simulation, clock insertion and skew (with its failing case of a missing row), floorplan and outline, spare cells, TopMetal2, bench figures, the cell table, the failing cases of the spare count and the XOR, scan shift, clock tree, spares and TopMetal2 on revision B; the grade's scan shift, clock tree, floorplan, spares, TopMetal2, pins against revision A with their failing case, and bench figures; the clock check on B step 1; and `make mutant-proofs`. It fails unless every verdict is SIGNOFF PASS and every check passes; a check that passes with a miss listed in `signoff/pending` is counted as open in its summary. Before the grade it took 3.5 hours from an empty build folder in r15 (70 minutes to GDS, 137 for the rest, on 15 cores with 5 threads a sign-off run); with the grade and the extra DRC rules it has not been run (`make release`, without those rules, took 3 hours 49 minutes in r18) |
| `make release` | `make signoff` with signoff's release bars: all four sign-off runs take `--release` (nothing may be open, each design's own bench alone judges mutants and coverage, the release-only fault is planted, and DRC leaves out IHP's extra rules on a design of over 10,000 cells) and do not record, so each run's record check compares its figures with its row in `runs/signoff.csv`. The summary lists every step as passed, failed or not run, with each sign-off run's verdict, and the machine's used memory is sampled once a minute into `build/signoff/memory.csv`. With the grade it took 3 hours 49 minutes from an empty build folder in r18 (71 minutes to revision A's and the grade's GDS side by side, 18 for revision B's ECO, 98 for the four sign-off runs at 3 threads each, 13 for the own checks and 22 for `make mutant-proofs`); without the grade, 2 hours 22 minutes in r17 |
| `make check-release-sha1` | compares this build's databases (revision A's stages, both B steps' final ones) with the released ones in `runs/release_sha1.txt`: the layout of each (the DEF that openroad writes, with the route guides at global route) and the database itself except at global route; `make check-release-sha1-case` sees it fail on one wrong hash, one moved cell and one moved route guide |
| `make check-clock-tree` | `clk_pix` insertion delay and skew over every sink, SRAM clock pins included, with the flow's extraction scaled as sign-off scales it: limits at the slow corner, figures at the fast one. A figure over a limit fails unless `signoff/pending` lists it (then it is open), and a worse one fails; `make check-clock-tree-case` sees it fail without the row |
| `make g125-sources`, `make g125-bench` | the 125 MHz grade's design file from B step 2's sources with `clk_pix` at 8.0 ns, and its function checks (`signoff run signoff/eeu_g125.toml --only lock,design,bench,coverage,mutants`) |
| `make g125-final`, `make g125-TARGET` | the grade's layout into `build/g125/flow` with its own constraints and flow configuration; any flow target of the Makefile (`g125-place`, `g125-grt`, `g125-images`, `g125-check-floorplan`, `g125-cell-classes` and so on) runs for the grade as `g125-TARGET`. g03 took 52 minutes from the tree stage on 8 threads |
| `make signoff-g125`, `make g125-signoff` | the grade's sign-off run (`signoff run signoff/eeu_g125.toml --record`, after its layout and the LEF abstracts of revision A and the grade); `make g125-signoff` runs the grade alone: its flow, sign-off and own checks, with a summary. g03's sign-off run took 85 minutes on 8 threads |
| `make g125-scan-shift`, `g125-check-clock-tree`, `g125-check-spares`, `g125-check-topmetal2`, `g125-bench-figures` | revision A's own checks on the grade's layout; the clock check binds skew at the grade's target of 0.55 ns |
| `make g125-check-pins`, `make g125-check-pins-case` | the grade's LEF abstract against revision A's (`scripts/check_pins.py`): size, and every pin's name, direction, use, layers and shapes; the case moves `clk_pix` by one track and must fail |
| `make g125-path-classes` | the worst setup paths of the grade by class (position to address copies, SRAM read to retiming, trap decision, the rest) with the extraction scaled as sign-off scales the slow corner (`PATH_STAGE`, `PATH_PARASITICS` for another stage) |
| `make g125-handoff` | the grade's hand-off views into `build/handoff/g125`, as `make handoff` writes revision A's |
| `make handoff` | the hand-off views of both revisions and of the grade into `build/handoff/a`, `build/handoff/b` and `build/handoff/g125`: GDS, LEF, netlists, SPEF and Liberty at slow, typical and fast (each corner's model in a session of its own), and the SDC of each mode (`doc/integration.rst`) |
| `make mutant-proofs` | the equivalence proofs of the mutants that survive the bench (4, 11, 21, 30 and 32 of signoff's draw) and the failing case of each miter, with SymbiYosys, as the note Equivalent mutants describes; about 20 minutes on one thread, most of it in the failing case of mutant 32's miter; `make release` runs it (22 minutes in r18) |
| `make revision-b-bench` | revision B's RTL from the patches in `eco/` and its whole bench |
| `make revision-b` | revision B's two ECO steps on revision A's final database, to GDS, with the spare count and the base-layer XOR |
| `make cell-classes` | cells and area by class at placement, after the tree and final |
| `make hold-cells`, `make g125-hold-cells` | the final layout's hold and delay cells by the sinks that they delay (unit and pin class, `scripts/hold_cells_by_sink.tcl`), and each SRAM's clock arrival at the fast corner against the registers that launch its write data, with the hold slack and data delay at its `A_DIN` pins (`scripts/sram_write_clock.tcl`); `make hold-cells-case` sees both fail without a database |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
