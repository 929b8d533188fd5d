# SPEED GRADE EEU_G125
# The 125 MHz grade carries revision B's function: its sources are the RTL, model and testbench of B step 2 (both
# patches of eco/ on a copy), and its design file gives clk_pix 8.0 ns, which the bench runs at. The layout of the
# grade is built later, in build/g125/flow, with the outline and pins of revision A.
G125_DIR ?= build/g125
G125_PERIOD ?= 8.0

.PHONY: g125-sources g125-bench

g125-sources: $(G125_DIR)/design.json

$(G125_DIR)/design.json: $(REVISION_B_DIR)/step2/design.json flow/grade.mk
	rm -rf $(G125_DIR)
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
	  json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	  $(REVISION_B_DIR)/step2/design.json $(REVISION_B_DIR)/step2 $(G125_DIR) $(G125_PERIOD) $@.new
	! grep -F '$(REVISION_B_DIR)/' $@.new
	mv $@.new $@

# The grade's function checks, which need only the sources
g125-bench: $(G125_DIR)/design.json
	signoff run signoff/eeu_g125.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(G125_DIR)/signoff/function
