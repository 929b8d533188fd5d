# METAL-ONLY CHANGES OF THE B STEPPING
# Step 1 is the trap suppression, scripted on revision A's final database. Step 2 is the early
# line-start flag and the new revision code, scripted on step 1's final database. Each step's
# database goes into a results folder of its own (FLOW_VARIANT step1 or step2) as 6_1_fill.odb,
# and the flow's own final report and GDS merge then run there with revision A's configuration.
A_RESULTS ?= $(RESULTS)
A_CONFIG ?= $(SOURCES)/flow/config.mk
B_FLOW_DIR ?= build/revision_b/flow
B_RESULTS = $(B_FLOW_DIR)/results/ihp-sg13g2/eeu
B_REPORTS = $(B_FLOW_DIR)/reports/ihp-sg13g2/eeu
B_LOGS = $(B_FLOW_DIR)/logs/ihp-sg13g2/eeu
REVISION_B_DIR ?= build/revision_b
ECO_LIMIT ?= 30

B_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(A_CONFIG)) \
	WORK_HOME=$(abspath $(B_FLOW_DIR)) \
	NUM_CORES=$(NUM_CORES)

ECO_SCRIPTS = eco/open.tcl eco/spare_cells.tcl eco/route.tcl

# The RTL files of a step, from its design description.
step_rtl = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVISION_B_DIR)/step$(1)/design.json))

.PHONY: revision-b eco-step1 eco-step2 check-eco-cells check-eco-cells-case check-base-layers \
	check-base-layers-case signoff-b

# STEPS
# $(1) step, $(2) start database, $(3) change script
define metal_step
$(B_RESULTS)/step$(1)/6_1_fill.odb: $(2) $(3) $(ECO_SCRIPTS)
	@mkdir -p $(B_LOGS)/step$(1) $(B_REPORTS)/step$(1)
	START=$(2) RESULT=$$@ REPORTS=$(B_REPORTS)/step$(1) /usr/bin/time -f "Elapsed %e s, peak %M KB" \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(3) 2>&1 | tee $(B_LOGS)/step$(1)/6_0_eco.log
	cp $(A_RESULTS)/6_final.sdc $(B_RESULTS)/step$(1)/6_1_fill.sdc
	cp $(A_RESULTS)/6_final.sdc $(B_RESULTS)/step$(1)/6_final.sdc

$(B_RESULTS)/step$(1)/6_final.odb: $(B_RESULTS)/step$(1)/6_1_fill.odb
	$$(B_ORFS) FLOW_VARIANT=step$(1) do-6_report

$(B_RESULTS)/step$(1)/6_final.gds: $(B_RESULTS)/step$(1)/6_final.odb
	$$(B_ORFS) FLOW_VARIANT=step$(1) do-gds

# Synthesis of the step's patched RTL, which the equivalence check compares with the layout.
$(B_RESULTS)/step$(1)/1_2_yosys.v: $(REVISION_B_DIR)/step$(1)/design.json
	$$(B_ORFS) FLOW_VARIANT=step$(1) EEU_RTL="$$(call step_rtl,$(1))" $$(abspath $$@)

eco-step$(1): $(B_RESULTS)/step$(1)/6_final.gds $(B_REPORTS)/step$(1)/eco_cells.rpt
endef

$(eval $(call metal_step,1,$(A_RESULTS)/6_final.odb,eco/trap_suppress.tcl))
$(eval $(call metal_step,2,$(B_RESULTS)/step1/6_final.odb,eco/early_start.tcl))

revision-b: eco-step2 check-eco-cells check-base-layers

# SPARE CELLS USED
# Counted per step from the flat netlists before and after it. Both steps together use more than
# one change may, so the count from revision A to step 2 must fail.
$(B_REPORTS)/step1/eco_cells.rpt: $(A_RESULTS)/6_final.v $(B_RESULTS)/step1/6_final.odb scripts/count_eco_cells.py
	python3 scripts/count_eco_cells.py --limit $(ECO_LIMIT) --report $@ $(A_RESULTS)/6_final.v $(B_RESULTS)/step1/6_final.v

$(B_REPORTS)/step2/eco_cells.rpt: $(B_RESULTS)/step1/6_final.odb $(B_RESULTS)/step2/6_final.odb scripts/count_eco_cells.py
	python3 scripts/count_eco_cells.py --limit $(ECO_LIMIT) --report $@ $(B_RESULTS)/step1/6_final.v $(B_RESULTS)/step2/6_final.v

check-eco-cells: $(B_REPORTS)/step1/eco_cells.rpt $(B_REPORTS)/step2/eco_cells.rpt

check-eco-cells-case: $(B_RESULTS)/step2/6_final.odb
	@if python3 scripts/count_eco_cells.py --limit $(ECO_LIMIT) $(A_RESULTS)/6_final.v $(B_RESULTS)/step2/6_final.v \
	  > $(B_REPORTS)/eco_cells_both.rpt; then \
	  tail -6 $(B_REPORTS)/eco_cells_both.rpt; echo "both steps at once passed, a failure was expected"; exit 1; fi
	@grep -F "spare cells used, at most $(ECO_LIMIT)" $(B_REPORTS)/eco_cells_both.rpt
	@echo "both steps at once fail as expected"

# BASE LAYERS
# Every layer below Metal1 of each step's GDS against revision A's. The failing case moves one
# cell of revision A's GDS by one placement site.
check-base-layers: $(B_RESULTS)/step1/6_final.gds $(B_RESULTS)/step2/6_final.gds
	NUM_CORES=$(NUM_CORES) $${PYTHON_EXE:-python3} scripts/check_base_layers.py $(A_RESULTS)/6_final.gds $(B_RESULTS)/step1/6_final.gds
	NUM_CORES=$(NUM_CORES) $${PYTHON_EXE:-python3} scripts/check_base_layers.py $(A_RESULTS)/6_final.gds $(B_RESULTS)/step2/6_final.gds

check-base-layers-case:
	@mkdir -p $(B_FLOW_DIR)/cases
	NUM_CORES=$(NUM_CORES) $${PYTHON_EXE:-python3} scripts/check_base_layers.py --move-one-cell $(B_FLOW_DIR)/cases/one_cell_moved.gds \
	  $(A_RESULTS)/6_final.gds
	@if NUM_CORES=$(NUM_CORES) $${PYTHON_EXE:-python3} scripts/check_base_layers.py $(A_RESULTS)/6_final.gds \
	  $(B_FLOW_DIR)/cases/one_cell_moved.gds > $(B_FLOW_DIR)/cases/one_cell_moved.log; then \
	  cat $(B_FLOW_DIR)/cases/one_cell_moved.log; echo "a moved cell passed, a failure was expected"; exit 1; fi
	@grep FAIL $(B_FLOW_DIR)/cases/one_cell_moved.log
	@echo "a moved cell fails as expected"

# SIGN-OFF
# One run per step, each in its own folder, which may run side by side. Each records its figures
# in runs/signoff.csv under its own name (eeu_b-step1, eeu_b-step2), beside revision A's, since the
# record check compares every run with its row there.
B_SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= $(NUM_CORES)

.PHONY: signoff-b-inputs signoff-b-step1 signoff-b-step2

signoff-b-inputs: $(B_RESULTS)/step1/6_final.gds $(B_RESULTS)/step2/6_final.gds \
	$(B_RESULTS)/step1/1_2_yosys.v $(B_RESULTS)/step2/1_2_yosys.v

signoff-b-step1 signoff-b-step2: signoff-b-step%: signoff-b-inputs
	@mkdir -p build/signoff
	signoff run signoff/eeu_b.toml -D step=$* -D designs=$(REVISION_B_DIR) -D revision_a=$(A_RESULTS) \
	  -D revision_b=$(B_RESULTS) -j $(SIGNOFF_JOBS) --out build/signoff/b_step$* $(B_SIGNOFF_FLAGS) \
	  2>&1 | tee build/signoff/b_step$*.log
	@tail -n 1 build/signoff/b_step$*.log | grep -q '^SIGNOFF PASS' || { echo "verdict: $$(tail -n 1 build/signoff/b_step$*.log)"; exit 1; }

signoff-b: signoff-b-step1 signoff-b-step2

# OWN CHECKS ON REVISION B
# The scan shift, clock tree, spare and TopMetal2 checks of revision A, run on step 2's final
# database, extraction and GDS.
.PHONY: scan-shift-b check-clock-tree-b check-clock-tree-b-step1 check-spares-b check-topmetal2-b

scan-shift-b: $(B_RESULTS)/step2/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$< SCAN_WORK=$(REVISION_B_DIR)/scan_shift

check-clock-tree-b: $(B_RESULTS)/step2/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$< CLOCK_SPEF=$(B_RESULTS)/step2/6_final.spef \
	  CLOCK_ROW=clock-tree-b

# Step 1 is a released layout of its own, with the same listed skew.
check-clock-tree-b-step1: $(B_RESULTS)/step1/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$< CLOCK_SPEF=$(B_RESULTS)/step1/6_final.spef \
	  CLOCK_ROW=clock-tree-b

check-spares-b: $(B_RESULTS)/step2/6_final.odb
	$(MAKE) --no-print-directory check-spares SPARES_ODB=$< SPARES_REPORT=$(REVISION_B_DIR)/spares.rpt

check-topmetal2-b: $(B_RESULTS)/step2/6_final.gds
	$(MAKE) --no-print-directory check-topmetal2 GDS=$<
