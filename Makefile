SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_DIR ?= build/flow
# The design file, constraints folder and flow configuration that the flow builds from. The 125 MHz grade
# (flow/grade.mk) gives its own; revision A's are the defaults.
DESIGN_FILE ?= design.json
CONSTRAINTS_DIR ?= constraints
FLOW_CONFIG ?= flow/revision_a.mk
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE) 2>/dev/null)

SOURCES = $(FLOW_DIR)/src
STAMPS = $(FLOW_DIR)/stamps
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/eeu/base
REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/eeu/base
FLOW_INPUTS = $(RTL_FILES) $(wildcard $(CONSTRAINTS_DIR)/*.sdc) $(wildcard flow/*)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(SOURCES)/$(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	EEU_RTL="$(addprefix $(abspath $(SOURCES))/,$(RTL_FILES))"

# Files and config sections that each stage reads besides the previous stage's database.
SYNTH_INPUTS = DESIGN SYNTHESIS flow/strict_sdc.tcl
CONSTRAINT_INPUTS = $(addprefix $(CONSTRAINTS_DIR)/,eeu_flow.sdc eeu_common.sdc eeu_crossings.sdc)
FLOORPLAN_INPUTS = FLOORPLAN flow/scan.tcl flow/die.tcl flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/supply.tcl flow/lbuf.tcl flow/rows.tcl
PLACE_INPUTS = PLACEMENT flow/placed.tcl
DETAIL_PLACE_INPUTS = DETAILED_PLACEMENT flow/legalized.tcl flow/stage_report.tcl
CTS_EXTRA_INPUTS ?= flow/g125_clock_taps.txt
CTS_INPUTS = CLOCK_TREE flow/trunk.tcl flow/clocked.tcl flow/stage_report.tcl $(CTS_EXTRA_INPUTS)
GRT_INPUTS = GLOBAL_ROUTE flow/route_layers.tcl flow/routed.tcl flow/stage_report.tcl flow/lbuf.tcl
ROUTE_INPUTS = DETAILED_ROUTE

.PHONY: synth floorplan place detail-place cts grt route final check-floorplan images final-image clean sources

# SOURCES
# Inputs are copied into the build folder only when their content differs, so that file dates
# there follow content and a fresh checkout reruns nothing.
sources:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@for file in $(FLOW_INPUTS); do \
	  mkdir -p $(SOURCES)/$$(dirname $$file); \
	  cmp -s $$file $(SOURCES)/$$file || cp $$file $(SOURCES)/$$file; \
	done

# A stage digest changes only with its own config section or hook scripts. A changed digest
# removes the stage's results, and the flow's own dependencies then rerun what follows. Section
# names are written with underscores for spaces (CLOCK_TREE for the CLOCK TREE section), and a
# section is read from flow/config.mk and then from FLOW_CONFIG where that is another file.
CONFIG_FILES = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
define stage_digest
	@mkdir -p $(STAMPS)
	@for item in $(2); do \
	  if [ -f $(SOURCES)/$$item ]; then cat $(SOURCES)/$$item; \
	  else for config in $(CONFIG_FILES); do \
	    awk -v name="# $${item//_/ }" '$$0 == name {on = 1; next} /^# [A-Z ]+$$/ {on = 0} on' $(SOURCES)/$$config; done; fi; \
	done | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1)
	@if [ -f $(3) ] && [ $(STAMPS)/$(1) -nt $(3) ]; then echo "$(1) settings changed"; rm -f $(4); fi
endef

# STAGES
synth: sources
	$(call stage_digest,synth,$(SYNTH_INPUTS),$(RESULTS)/1_2_yosys.v,$(RESULTS)/1_*)
	$(call stage_digest,constraints,$(CONSTRAINT_INPUTS),$(RESULTS)/1_synth.odb,$(RESULTS)/1_synth.*)
	$(ORFS) synth

floorplan: synth
	$(call stage_digest,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_1_floorplan.odb,$(RESULTS)/2_*)
	$(ORFS) floorplan

place: floorplan
	$(call stage_digest,place,$(PLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_*)
	$(ORFS) $(abspath $(RESULTS))/3_3_place_gp.odb

detail-place: place
	$(call stage_digest,detail_place,$(DETAIL_PLACE_INPUTS),$(RESULTS)/3_4_place_resized.odb,$(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*)
	$(ORFS) $(abspath $(RESULTS))/3_place.odb $(abspath $(RESULTS))/3_place.sdc

cts: detail-place
	$(call stage_digest,cts,$(CTS_INPUTS),$(RESULTS)/4_1_cts.odb,$(RESULTS)/4_*)
	$(ORFS) $(abspath $(RESULTS))/4_cts.odb $(abspath $(RESULTS))/4_cts.sdc

# Global route writes its database even with overflow left, for the maps, and the target then
# fails on that overflow.
grt: cts
	$(call stage_digest,grt,$(GRT_INPUTS),$(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_*)
	$(ORFS) $(abspath $(RESULTS))/5_1_grt.odb
	@awk '$$1 == "overflow_total" {found = 1; total = $$2} END {if (!found) {print "no overflow figure in " FILENAME; exit 1} \
	  if (total > 0) {print "global route left an overflow of " total; exit 1}}' $(REPORTS)/5_1_grt_overflow.rpt

# Detailed route, fill and the final database and GDS.
route: grt
	$(call stage_digest,route,$(ROUTE_INPUTS),$(RESULTS)/5_2_route.odb,$(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*)
	$(ORFS) $(abspath $(RESULTS))/5_route.odb

final: route
	$(ORFS) finish

# CHECKS
FLOORPLAN_ROW ?= floorplan

check-floorplan:
	PLACED=$(RESULTS)/3_3_place_gp.odb CONFIG=flow/config.mk DIE_REPORT=$(REPORTS)/2_1_die.rpt \
	REPORT=$(FLOW_DIR)/floorplan.rpt PENDING=signoff/pending ROW=$(FLOORPLAN_ROW) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# IMAGES
# Pictures of the latest database in the build folder, or of IMAGE_ODB.
IMAGE_ODB ?= $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb))

images:
	@test -n "$(IMAGE_ODB)" || { echo "no database in $(RESULTS)"; exit 1; }
	ODB=$(IMAGE_ODB) IMAGES=$(FLOW_DIR)/images QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/layout_images.tcl

# The routed picture in runs/ is the flow's own view of the final routing, made smaller.
final-image:
	@mkdir -p $(FLOW_DIR)/images
	convert $(REPORTS)/final_routing.webp.png -resize 800x800 -colors 64 -strip $(FLOW_DIR)/images/final.png

clean:
	rm -rf $(FLOW_DIR)

# TESTS
# The landing checks: signoff's lock, design, bench, mutant and coverage checks, the four-state
# check, the flow through global placement, signoff --early on the placed database and the
# floorplan check.
.PHONY: test bench bench-sweep fourstate early check-trap-enables

bench:
	signoff run signoff/eeu.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

fourstate:
	bash scripts/fourstate.sh

# A pixel reset at each clk_reg edge up to the one that completes a register access, with every split capture of
# the register port's flops deposited, on revision A's sources and on both B steps.
.PHONY: reset-race reset-race-b

reset-race:
	bash scripts/reset_race.sh design.json

reset-race-b:
	$(MAKE) --no-print-directory revision-b-sources
	@failed=""; \
	for step in step1 step2; do \
	  bash scripts/reset_race.sh $(REVISION_B_DIR)/$$step/design.json || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset race failed for:$$failed"; exit 1; fi

# Every run of revision A's bench and of both B steps' benches, with the run that B's sign-off adds as an
# extra bench, at each pixel period of the range that the speed grades need. Every design runs whatever
# another gives, and the target fails at the end if any run failed or did not run.
BENCH_PERIODS ?= 8.51 8.25 8.0 7.75 7.5
BENCH_SWEEP_DIR ?= build/bench_sweep

bench-sweep:
	$(MAKE) --no-print-directory revision-b-sources
	python3 scripts/clock_phase_bound.py
	@failed=""; \
	for design in a:design.json b1:$(REVISION_B_DIR)/step1/design.json b2:$(REVISION_B_DIR)/step2/design.json; do \
	  extra=(); [ $${design%%:*} = a ] || extra=("$(REVISION_B_MOVED_RUN)"); \
	  PERIODS="$(BENCH_PERIODS)" WORK=$(BENCH_SWEEP_DIR)/$${design%%:*} NUM_CORES=$(NUM_CORES) \
	    bash scripts/bench_sweep.sh $${design#*:} "$${extra[@]}" || failed="$$failed $${design%%:*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench sweep failed for:$$failed"; exit 1; fi

early: place
	signoff run signoff/eeu.toml --early $(RESULTS)/3_3_place_gp.odb

check-trap-enables: synth
	ODB=$(RESULTS)/1_synth.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_trap_enables.tcl

test: bench fourstate reset-race early check-floorplan check-trap-enables

# SCAN AND SPARES
# The resize step's hook places the spare clusters and stitches the chains, ahead of repair. The
# checks read the latest database in the build folder, or SPARES_ODB and SCAN_ODB.
DETAIL_PLACE_INPUTS += SCAN_AND_SPARES flow/scan_and_spares.tcl flow/spares.tcl flow/chains.tcl flow/lbuf.tcl
LATEST_ODB = $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb))
SPARES_ODB ?= $(LATEST_ODB)
SCAN_ODB ?= $(LATEST_ODB)

.PHONY: scan check-spares scan-shift

scan: detail-place
	@cat $(REPORTS)/3_4_scan_chains.rpt

SPARES_REPORT ?= $(FLOW_DIR)/spares.rpt
SCAN_WORK ?= $(FLOW_DIR)/scan_shift

check-spares:
	ODB=$(SPARES_ODB) REPORT=$(SPARES_REPORT) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl

scan-shift:
	ODB=$(SCAN_ODB) WORK=$(SCAN_WORK) NUM_CORES=$(NUM_CORES) bash scripts/scan_shift.sh

# OWN LAYOUT CHECKS
GDS ?= $(RESULTS)/6_final.gds

.PHONY: check-topmetal2 check-clock-tree

check-topmetal2:
	$${PYTHON_EXE:-python3} scripts/check_topmetal2.py $(GDS)

# Cells and area by class at placement, after the tree and in the final layout.
CLASS_STAGES ?= 3_place 4_cts 6_final

.PHONY: cell-classes
cell-classes:
	@for stage in $(CLASS_STAGES); do \
	  log=$(FLOW_DIR)/cell_classes_$$stage.log; \
	  ODB=$(RESULTS)/$$stage.odb openroad -no_init -no_splash -exit -threads 1 scripts/cell_classes.tcl > $$log || { cat $$log; exit 1; }; \
	  grep -E '^(database|[0-9]_[a-z_]+\.odb)' $$log; \
	done | tee $(FLOW_DIR)/cell_classes.rpt

# Hold and delay cells of the final layout by the sinks that they delay: each cell's area is shared among the
# cells at the end of its chain, by unit and pin class (SRAM pin, register, logic). Then, at the fast corner, each
# SRAM's clock arrival against the registers that launch its write data, with the hold slack and data delay of its
# A_DIN pins. The cases fail on a missing database.
.PHONY: hold-cells hold-cells-case
hold-cells:
	@ODB=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads 1 scripts/hold_cells_by_sink.tcl \
	  > $(FLOW_DIR)/hold_cells.rpt || { cat $(FLOW_DIR)/hold_cells.rpt; exit 1; }
	@grep -q '^total (hold and delay cells)' $(FLOW_DIR)/hold_cells.rpt || { cat $(FLOW_DIR)/hold_cells.rpt; exit 1; }
	@grep -E '^(family|all units|total)' $(FLOW_DIR)/hold_cells.rpt; echo "table: $(FLOW_DIR)/hold_cells.rpt"
	@ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(CONSTRAINTS_DIR)/eeu_func.sdc \
	  openroad -no_init -no_splash -exit -threads 1 scripts/sram_write_clock.tcl > $(FLOW_DIR)/sram_write_clock.log \
	  || { grep -v STA-1010 $(FLOW_DIR)/sram_write_clock.log; exit 1; }
	@grep -A17 '^macro ' $(FLOW_DIR)/sram_write_clock.log | tee $(FLOW_DIR)/sram_write_clock.rpt | grep -q '^mean of the macros' \
	  || { grep -v STA-1010 $(FLOW_DIR)/sram_write_clock.log; exit 1; }
	@cat $(FLOW_DIR)/sram_write_clock.rpt

hold-cells-case:
	@mkdir -p build/cases
	@if ODB=build/cases/no_such.odb openroad -no_init -no_splash -exit -threads 1 scripts/hold_cells_by_sink.tcl \
	  > build/cases/hold_cells_missing.log 2>&1; then cat build/cases/hold_cells_missing.log; echo "passed without a database"; exit 1; fi
	@grep -F 'HOLD CELLS FAIL no readable database' build/cases/hold_cells_missing.log
	@if ODB=build/cases/no_such.odb SPEF=build/cases/no_such.spef SDC=constraints/eeu_func.sdc openroad -no_init -no_splash \
	  -exit -threads 1 scripts/sram_write_clock.tcl > build/cases/sram_write_clock_missing.log 2>&1; then \
	  cat build/cases/sram_write_clock_missing.log; echo "passed without a database"; exit 1; fi
	@grep -F 'SRAM WRITE CLOCK FAIL ODB is not set or not readable' build/cases/sram_write_clock_missing.log

# The clock tree is timed on the flow's extraction scaled to each corner as sign-off scales it. The
# limits bind at the slow corner, where a released figure over its limit is listed in CLOCK_PENDING
# as CLOCK_ROW-insertion or CLOCK_ROW-skew. The fast corner gives its figures only.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_CORNERS ?= slow fast
CLOCK_PENDING ?= signoff/pending
CLOCK_ROW ?= clock-tree

.PHONY: check-clock-tree-case

CLOCK_SKEW_LIMIT ?=
CLOCK_SDC ?= constraints/eeu_func.sdc

check-clock-tree:
	status=0; for corner in $(CLOCK_CORNERS); do \
	  ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CORNER=$$corner PENDING=$(CLOCK_PENDING) ROW=$(CLOCK_ROW) \
	  SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) SDC=$(CLOCK_SDC) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_clock_tree.tcl || status=1; \
	done; exit $$status

# The check must fail on a skew over a tighter limit (0.5 ns) with no row in the pending list, and on a row
# that still stands in the pending list for a figure within its limit.
check-clock-tree-case:
	@mkdir -p build/cases
	grep -Ev '^$(CLOCK_ROW)-(insertion|skew)\s' $(CLOCK_PENDING) > build/cases/pending_without_clock_rows || true
	cp build/cases/pending_without_clock_rows build/cases/pending_with_stale_row
	echo "$(CLOCK_ROW)-skew  0.611 ns stale row of the failing case" >> build/cases/pending_with_stale_row
	@if output=$$($(MAKE) --no-print-directory check-clock-tree CLOCK_CORNERS=slow CLOCK_SKEW_LIMIT=0.5 \
	  CLOCK_PENDING=build/cases/pending_without_clock_rows 2>&1); then \
	  echo "$$output"; echo "the check passed a skew over 0.5 ns without a row"; exit 1; fi; \
	  echo "$$output"; grep -q '^CLOCK TREE FAIL skew .* over 0.5 ns' <<< "$$output" || { echo "no 'CLOCK TREE FAIL skew' line"; exit 1; }; \
	  echo "fails as expected over a limit of 0.5 ns"
	@if output=$$($(MAKE) --no-print-directory check-clock-tree CLOCK_CORNERS=slow \
	  CLOCK_PENDING=build/cases/pending_with_stale_row 2>&1); then \
	  echo "$$output"; echo "the check passed with a stale row"; exit 1; fi; \
	  echo "$$output"; grep -q '^CLOCK TREE FAIL skew .* still listed' <<< "$$output" || { echo "no stale-row failure line"; exit 1; }; \
	  echo "fails as expected with a stale row"

# SIGN-OFF
# The flow is brought up to date first. The full signoff run and every own check then run whatever
# the others give, and the target fails at the end if any of them failed.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?= --record
SIGNOFF_CHECKS = scan-shift fourstate reset-race reset-race-b check-clock-tree check-clock-tree-case check-floorplan check-spares check-topmetal2 bench-figures cell-classes \
	check-eco-cells-case check-base-layers-case scan-shift-b check-clock-tree-b check-spares-b check-topmetal2-b
BENCH_LOGS ?= $(SIGNOFF_OUT)/bench

# The four sign-off runs (revision A, each B step and the 125 MHz grade) run side by side once the layouts are
# built, with SIGNOFF_SIDE_JOBS threads each and at most SIGNOFF_SIDE_LIMIT at once: the grade's run starts when
# one of the first three ends. DRC takes most of each run (about 90 minutes with IHP's extra rules, 40 without).
# The own checks follow.
# Memory bounds the threads and the runs at once (each run holds about 6.5 GB, and each DRC or LVS task 1 to
# 3 GB), sampled once a minute on this 15-core, 47 GB machine: at 5 threads each, make signoff in r15 used up to
# 47 GB (with two other runs beside it); at 3 each, make release in r16 peaked at 31.3 GB (main DRC rules only),
# and make signoff from a fresh clone at commit 004de5b at 39.4 GB (main and extra rules). With the grade's run as
# the fourth, started when one of the others ended, make release in r18 peaked at 30.0 GB (29,966 MB, while A's
# and both B steps' runs ran together; under 17 GB with the grade's run and two others). So every run keeps 3
# threads, 9 of the 15 cores, no more than three run at once, and they start 180 s apart. 4 threads each, or a
# fourth run at once, was not measured: one more DRC or LVS task a run could take make signoff past 47 GB.
SIGNOFF_RUNS = signoff-run+signoff-b-step1+signoff-b-step2+signoff-g125
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_SIDE_JOBS ?= 3
SIGNOFF_SIDE_LIMIT ?= 3
SIGNOFF_STAGGER ?= 180
SIGNOFF_MEMORY_LOG ?= build/signoff/memory.csv

# Revision A's flow and the grade's run side by side, each on NUM_CORES threads. They and revision B's two steps
# are needed by all that follows ('!'): if one fails, the summary lists the rest as not run. After the runs and
# the own checks of each layout come the clock check on B step 1 and the proofs of the surviving mutants.
SIGNOFF_STEPS = final+g125-final! revision-b-bench! revision-b! signoff-b-inputs! $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS) \
	$(G125_CHECKS) check-clock-tree-b-step1 mutant-proofs

.PHONY: signoff release signoff-run bench-figures bench-figures-cases

signoff:
	SCAN_ODB=$(RESULTS)/6_final.odb SPARES_ODB=$(RESULTS)/6_final.odb SIDE_JOBS=$(SIGNOFF_SIDE_JOBS) \
	  SIDE_LIMIT=$(SIGNOFF_SIDE_LIMIT) SIDE_STAGGER=$(SIGNOFF_STAGGER) MEMORY_LOG=$(SIGNOFF_MEMORY_LOG) \
	  bash scripts/signoff_checks.sh $(SIGNOFF_STEPS)

# The release: make signoff with signoff's release bars on all four runs (nothing may be open, the
# designs' own benches alone judge mutants and coverage, and the release-only faults are planted).
# The release runs do not record: their record check compares each run with its row in runs/signoff.csv.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release B_SIGNOFF_FLAGS=--release G125_SIGNOFF_FLAGS=--release

# Every run empties its folder first, so the full run keeps its own, and its log lies beside it.
# --record writes the run's figures to runs/signoff.csv. Only a SIGNOFF PASS verdict passes here.
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/eeu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_OUT).log
	@tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || { echo "verdict: $$(tail -n 1 $(SIGNOFF_OUT).log)"; exit 1; }

bench-figures:
	bash scripts/bench_figures.sh $(BENCH_LOGS)

# Doctored workload logs, one below the throughput goal and one a cycle late at a line's end.
bench-figures-cases:
	@set -- "bench_workload_slow.log:pixels_per_clock 1.5000, below 1.99" \
	  "bench_workload_late.log:line_end_latency_cycles 13, specified 12"; \
	for case in "$$@"; do \
	  log=tests/cases/$${case%%:*}; \
	  if output=$$(bash scripts/bench_figures.sh $$log); then echo "$$output"; echo "$$log passed, a failure was expected"; exit 1; fi; \
	  grep -qF "$${case#*:}" <<< "$$output" || { echo "$$output"; echo "$$log failed without '$${case#*:}'"; exit 1; }; \
	  echo "$$log fails as expected: $${case#*:}"; \
	done

# MUTANT PROOFS
# Mutants that survive the bench and change no port, each proved equivalent by a miter of tests/formal, and
# for each miter a change that does show, which must fail.
.PHONY: mutant-proofs

mutant-proofs:
	python3 scripts/mutant_proofs.py $(PROOF_CASES)

# RELEASED DATABASES
# runs/release_sha1.txt holds the SHA-1 of each database of the release run (written by
# scripts/release_sha1.sh): that of its layout, which is its DEF with the route guides at global route,
# and that of the database itself, except at global route. A rebuild is compared with it after make
# release, in RELEASE_BUILD (this build folder unless given), which is only read. The failing cases: one
# wrong hash in the list, one cell moved in a copy of the final database, and one route guide moved in a
# copy of the global-route database, each copy compared with its database's line.
RELEASE_SHA1 ?= runs/release_sha1.txt
RELEASE_BUILD ?= build
RELEASE_SHA1_JOBS ?= 4
RELEASE_SHA1_FAULTS = layout_moved_cell:6_final route_guide_moved:5_1_grt

.PHONY: check-release-sha1 check-release-sha1-case

check-release-sha1:
	JOBS=$(RELEASE_SHA1_JOBS) bash scripts/release_sha1.sh check $(RELEASE_SHA1) $(RELEASE_BUILD)

check-release-sha1-case:
	@mkdir -p build/cases
	awk '!done && /^[0-9a-f]+ / { $$1 = "0000000000000000000000000000000000000000"; done = 1 } { print }' \
	  $(RELEASE_SHA1) > build/cases/release_sha1_one_wrong.txt
	@if JOBS=$(RELEASE_SHA1_JOBS) bash scripts/release_sha1.sh check build/cases/release_sha1_one_wrong.txt \
	  $(RELEASE_BUILD) > build/cases/release_sha1_one_wrong.log; then \
	  cat build/cases/release_sha1_one_wrong.log; echo "a wrong hash passed, a failure was expected"; exit 1; fi
	@grep -F "RELEASE SHA-1 FAIL: 1 of" build/cases/release_sha1_one_wrong.log
	@echo "a wrong hash fails as expected"
	@for case in $(RELEASE_SHA1_FAULTS); do \
	  fault=$${case%%:*}; database=flow/results/ihp-sg13g2/eeu/base/$${case#*:}.odb; \
	  copy=build/cases/release_sha1_$$fault; \
	  rm -rf $$copy; mkdir -p $$(dirname $$copy/$$database); \
	  cp $(RELEASE_BUILD)/$$database $$copy/$$database || exit 1; \
	  ODB=$$copy/$$database openroad -no_init -no_splash -exit tests/faults/$$fault.tcl > $$copy.fault.log 2>&1 \
	    || { cat $$copy.fault.log; echo "$$fault could not be planted"; exit 1; }; \
	  tail -n 1 $$copy.fault.log; \
	  grep -F " build/$$database" $(RELEASE_SHA1) > $$copy.txt; \
	  if bash scripts/release_sha1.sh check $$copy.txt $$copy > $$copy.log; then \
	    cat $$copy.log; echo "$$fault passed, a failure was expected"; exit 1; fi; \
	  grep -F "DIFFERS  build/$$database: layout" $$copy.log || { cat $$copy.log; exit 1; }; \
	  echo "$$fault fails as expected"; \
	done

# HAND-OFF
include flow/handoff.mk

# REVISION B
include eco/revision_b.mk
include eco/metal.mk

# SPEED GRADE
include flow/grade.mk
