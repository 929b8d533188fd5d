# SPEED GRADE EEU_G125
# The 125 MHz grade carries revision B's function: its sources are the RTL, model and testbench of B step 2 (both
# patches of eco/ on a copy), and its design file gives clk_pix 8.0 ns, which the bench runs at. The layout of the
# grade is built in build/g125/flow by this Makefile's flow targets, with the grade's constraints (constraints/g125)
# and flow configuration (flow/g125.mk), in the outline and with the pins of revision A.
G125_DIR ?= build/g125
G125_PERIOD ?= 8.0

.PHONY: g125-sources g125-bench

g125-sources: $(G125_DIR)/design.json

$(G125_DIR)/design.json: $(REVISION_B_DIR)/step2/design.json flow/grade.mk
	rm -rf $(G125_DIR)/rtl $(G125_DIR)/model $(G125_DIR)/tb
	mkdir -p $(G125_DIR)
	cp -r $(REVISION_B_DIR)/step2/rtl $(REVISION_B_DIR)/step2/model $(REVISION_B_DIR)/step2/tb $(G125_DIR)/
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda path: path.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1); \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_pix"]; \
	  assert len(clocks) == 1, "no clk_pix in the design file"; \
	  clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(sys.argv[4]); \
	  design["flow"] = {"config": "flow/g125.mk", "sdc": ["constraints/g125/eeu_func.sdc"]}; \
	  json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	  $(REVISION_B_DIR)/step2/design.json $(REVISION_B_DIR)/step2 $(G125_DIR) $(G125_PERIOD) $@.new
	! grep -F '$(REVISION_B_DIR)/' $@.new
	mv $@.new $@

# The grade's function checks, which need only the sources
g125-bench: $(G125_DIR)/design.json
	signoff run signoff/eeu_g125.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(G125_DIR)/signoff/function

# THE GRADE'S LAYOUT
# Any flow target of this Makefile, run for the grade as g125-TARGET (g125-place, g125-grt, g125-final and so on).
G125_FLOW = $(MAKE) --no-print-directory FLOW_DIR=$(G125_DIR)/flow DESIGN_FILE=$(G125_DIR)/design.json \
	CONSTRAINTS_DIR=constraints/g125 FLOW_CONFIG=flow/g125.mk CTS_EXTRA_INPUTS=flow/g125_clock_taps.txt \
	FLOORPLAN_ROW=floorplan-g125
G125_FLOW_TARGETS = synth floorplan place detail-place cts grt route final images final-image check-floorplan \
	cell-classes hold-cells check-trap-enables

.PHONY: $(addprefix g125-,$(G125_FLOW_TARGETS))

$(addprefix g125-,$(G125_FLOW_TARGETS)): g125-%: $(G125_DIR)/design.json
	$(G125_FLOW) $*

# OWN CHECKS ON THE GRADE
# Revision A's scan shift, clock tree, spare, TopMetal2 and floorplan checks on the grade's final database,
# extraction and GDS. The clock tree's skew target is 0.55 ns, the 0.6 ns limit less 0.05 ns of margin, and the
# grade has no row in the pending list, so any figure over a target fails.
G125_RESULTS = $(G125_DIR)/flow/results/ihp-sg13g2/eeu/base
G125_SKEW_TARGET ?= 0.55

.PHONY: g125-scan-shift g125-check-clock-tree g125-check-spares g125-check-topmetal2 g125-check-pins \
	g125-check-pins-case g125-handoff

g125-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(G125_RESULTS)/6_final.odb SCAN_WORK=$(G125_DIR)/scan_shift

g125-check-clock-tree:
	$(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$(G125_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(G125_RESULTS)/6_final.spef CLOCK_ROW=clock-tree-g125 CLOCK_SKEW_LIMIT=$(G125_SKEW_TARGET) \
	  CLOCK_SDC=constraints/g125/eeu_func.sdc

g125-check-spares:
	$(MAKE) --no-print-directory check-spares SPARES_ODB=$(G125_RESULTS)/6_final.odb SPARES_REPORT=$(G125_DIR)/spares.rpt

g125-check-topmetal2:
	$(MAKE) --no-print-directory check-topmetal2 GDS=$(G125_RESULTS)/6_final.gds

# HAND-OFF VIEWS AND PINS
# The grade's views go to build/handoff/g125, from its own constraints. Its abstract must carry revision A's
# pins: the same size, and every pin with its name, direction, use, layer and shapes.
G125_HANDOFF = build/handoff/g125

g125-handoff: g125-final
	$(MAKE) --no-print-directory handoff-views HANDOFF_ODB=$(G125_RESULTS)/6_final.odb \
	  HANDOFF_GDS=$(G125_RESULTS)/6_final.gds HANDOFF_OUT=$(G125_HANDOFF) HANDOFF_CONSTRAINTS=constraints/g125

# Revision A's abstract and the grade's, each written with the netlists and extraction beside it.
g125-check-pins: g125-signoff-inputs
	python3 scripts/check_pins.py build/handoff/a/eeu.lef $(G125_HANDOFF)/eeu.lef

# A copy of the grade's abstract with clk_pix moved by one Metal2 track must fail.
g125-check-pins-case:
	@mkdir -p $(G125_DIR)/cases
	python3 tests/faults/pin_moved.py $(G125_HANDOFF)/eeu.lef $(G125_DIR)/cases/pin_moved.lef
	@if python3 scripts/check_pins.py build/handoff/a/eeu.lef $(G125_DIR)/cases/pin_moved.lef \
	  > $(G125_DIR)/cases/pin_moved.log; then \
	  cat $(G125_DIR)/cases/pin_moved.log; echo "a moved pin passed, a failure was expected"; exit 1; fi
	@grep -F "pin clk_pix: shapes differ" $(G125_DIR)/cases/pin_moved.log
	@echo "a moved pin fails as expected"

# Throughput and latency of the grade's own bench runs, from its sign-off run, against its limits.
g125-bench-figures:
	LIMITS=signoff/eeu_g125.limits.toml bash scripts/bench_figures.sh $(G125_SIGNOFF_OUT)/bench

# SIGN-OFF OF THE GRADE
# One run in its own folder. It records its figures in runs/signoff.csv under its own name (eeu_g125) unless
# G125_SIGNOFF_FLAGS says otherwise; make release gives --release.
G125_SIGNOFF_OUT ?= build/signoff/g125
G125_SIGNOFF_FLAGS ?= --record

.PHONY: signoff-g125 g125-signoff-inputs g125-bench-figures

# The layout, and the abstracts of revision A and the grade, which the planted moved pin needs.
g125-signoff-inputs: g125-final
	$(MAKE) --no-print-directory build/handoff/a/eeu.lef
	$(MAKE) --no-print-directory $(G125_HANDOFF)/eeu.lef HANDOFF_ODB=$(G125_RESULTS)/6_final.odb \
	  HANDOFF_GDS=$(G125_RESULTS)/6_final.gds HANDOFF_OUT=$(G125_HANDOFF) HANDOFF_CONSTRAINTS=constraints/g125

signoff-g125: g125-signoff-inputs
	@mkdir -p $(dir $(G125_SIGNOFF_OUT))
	signoff run signoff/eeu_g125.toml -j $(SIGNOFF_JOBS) --out $(G125_SIGNOFF_OUT) $(G125_SIGNOFF_FLAGS) \
	  2>&1 | tee $(G125_SIGNOFF_OUT).log
	@tail -n 1 $(G125_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || { echo "verdict: $$(tail -n 1 $(G125_SIGNOFF_OUT).log)"; exit 1; }

# The grade's own checks, as make signoff runs them after the sign-off runs.
G125_CHECKS = g125-scan-shift g125-check-clock-tree g125-check-floorplan g125-check-spares g125-check-topmetal2 \
	g125-check-pins g125-check-pins-case g125-bench-figures

# THE GRADE ALONE
# Its layout to GDS, its sign-off run and its own checks, summarised like make signoff's steps.
.PHONY: g125-signoff

g125-signoff:
	SIDE_JOBS=$(SIGNOFF_SIDE_JOBS) bash scripts/signoff_checks.sh g125-final! signoff-g125 $(G125_CHECKS)

# Worst setup paths by class on the grade's final database, with the extraction scaled as sign-off scales the slow
# corner (PATH_STAGE and PATH_PARASITICS give another stage: 5_1_grt with global_route, for instance).
PATH_STAGE ?= 6_final
PATH_PARASITICS ?= $(G125_RESULTS)/6_final.spef

.PHONY: g125-path-classes

g125-path-classes:
	ODB=$(G125_RESULTS)/$(PATH_STAGE).odb SDC=constraints/g125/eeu_func.sdc PARASITICS=$(PATH_PARASITICS) \
	  REPORT=$(G125_DIR)/path_classes_$(PATH_STAGE).rpt \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/path_classes.tcl
