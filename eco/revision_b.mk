# REVISION B
# The B stepping's RTL, model and testbench are revision A's sources with the patches of eco/ applied to a copy,
# so that rtl/, model/ and tb/ go on building revision A. Step 1 holds the trap suppression alone, step 2 both
# changes. Each step gets a design file with paths from the repository root, which signoff/eeu_b.toml names.
NUM_CORES ?= 8
REVISION_B_DIR ?= build/revision_b
REVISION_B_INPUTS = $(shell find rtl model tb -type f) design.json eco/revision_b.mk
REVISION_B_PATCHES_step1 = eco/b1_trap_suppress.patch
REVISION_B_PATCHES_step2 = eco/b1_trap_suppress.patch eco/b2_early_start.patch

# A design file holds twelve runs at most, so the B stepping's own run takes the place of the third random seed,
# which signoff/eeu_b.toml runs as an extra bench. The bench check runs only the design file's runs, and coverage
# and mutants run both.
REVISION_B_MOVED_RUN = +test=random +seed=3
REVISION_B_RUN = +test=revision_b
REVISION_B_CONFIG ?= signoff/eeu_b.toml

.PHONY: revision-b-sources revision-b-bench revision-b-bench-step1 revision-b-bench-step2

revision-b-sources: $(REVISION_B_DIR)/step1/design.json $(REVISION_B_DIR)/step2/design.json

# Copy, patches and design file of one step. A patch must apply exactly, with no fuzz and no offset.
$(REVISION_B_DIR)/step1/design.json $(REVISION_B_DIR)/step2/design.json: \
  $(REVISION_B_DIR)/%/design.json: $(REVISION_B_INPUTS) $(REVISION_B_PATCHES_step2)
	rm -rf $(REVISION_B_DIR)/$*
	mkdir -p $(REVISION_B_DIR)/$*
	cp -r rtl model tb $(REVISION_B_DIR)/$*/
	for patch in $(REVISION_B_PATCHES_$*); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(REVISION_B_DIR)/$* -i $(abspath $$patch) \
	    > $(REVISION_B_DIR)/$*/patch.log || { cat $(REVISION_B_DIR)/$*/patch.log; exit 1; }; \
	  cat $(REVISION_B_DIR)/$*/patch.log; \
	  if grep -q offset $(REVISION_B_DIR)/$*/patch.log; then echo "$$patch applies only with an offset"; exit 1; fi; \
	done
	sed -e 's#"\(rtl\|model\|tb\)/#"$(REVISION_B_DIR)/$*/\1/#' -e 's#"$(REVISION_B_MOVED_RUN)"#"$(REVISION_B_RUN)"#' \
	  design.json > $(REVISION_B_DIR)/$*/design.json.new
	grep -qF '"$(REVISION_B_RUN)"' $(REVISION_B_DIR)/$*/design.json.new
	mv $(REVISION_B_DIR)/$*/design.json.new $(REVISION_B_DIR)/$*/design.json

# Every run of the bench on the RTL of step 2 or step 1, with the simulator that signoff uses
revision-b-bench: revision-b-bench-step2

revision-b-bench-step1 revision-b-bench-step2: revision-b-bench-step%: $(REVISION_B_DIR)/step%/design.json
	signoff run $(REVISION_B_CONFIG) -D step=$* --only design,bench,coverage -j $(NUM_CORES) \
	  --out $(REVISION_B_DIR)/step$*/signoff
