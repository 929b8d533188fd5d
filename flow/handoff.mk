# HAND-OFF VIEWS
# `make handoff` builds the views of revision A from this build folder's final database into
# build/handoff/a, those of revision B from step 2 of the B stepping into build/handoff/b, and those of the
# 125 MHz grade from its own final database and constraints into build/handoff/g125.
# `make handoff-views` builds one revision's views, revision A's unless HANDOFF_ODB, HANDOFF_GDS and
# HANDOFF_OUT are given on the command line.
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_OUT ?= build/handoff/a
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_WORK = $(HANDOFF_OUT)/work

# CORNERS
# Corner names and conditions follow the kit's Liberty files, with the SRAM's own views beside the
# standard cells. The kit's extraction rules are nominal only, so the slow and fast SPEF take the
# nominal resistance and scale every capacitance by the 12% that sign-off applies.
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM := $(shell sed -n 's/^export SRAM = //p' flow/config.mk)
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(HANDOFF_SRAM)

HANDOFF_NAME_slow = slow_1p08V_125C
HANDOFF_NAME_typ = typ_1p20V_25C
HANDOFF_NAME_fast = fast_1p32V_m40C
HANDOFF_LIBS_slow = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_SRAM_LIB)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_SRAM_LIB)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_SRAM_LIB)_fast_1p32V_m55C.lib
HANDOFF_CAP_FACTORS = slow 1.12 typ 1.0 fast 0.88

HANDOFF_LAYOUT = $(addprefix $(HANDOFF_OUT)/,eeu.lef eeu.v eeu_pg.v $(HANDOFF_CORNERS:%=eeu_%.spef))
HANDOFF_SDC = $(HANDOFF_MODES:%=$(HANDOFF_OUT)/eeu_%.sdc)
HANDOFF_LIBERTY = $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/eeu_%.lib)
HANDOFF_VIEWS = $(HANDOFF_OUT)/eeu.gds $(HANDOFF_LAYOUT) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)
HANDOFF_CHECKS = $(HANDOFF_MODES:%=$(HANDOFF_WORK)/check_sdc_%.passed) $(HANDOFF_WORK)/check_models.passed

# Runs a tool into its log. The targets are removed when the tool fails or writes an error line
# that it survived, so that make never takes a half-written view for a finished one. The
# checks also fail on a warning.
define handoff_run
	@mkdir -p $(HANDOFF_WORK)
	@echo "$(1): $(notdir $(3))"
	@if ! $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || grep -E '^(\[ERROR|Error)$(if $(4),|^(\[WARNING|Warning))' $(HANDOFF_WORK)/$(1).log; then \
	  tail -n 20 $(HANDOFF_WORK)/$(1).log; rm -f $(3); echo "$(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; \
	fi
endef

HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: handoff handoff-views

handoff: final
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory $(B_RESULTS)/step2/6_final.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_ODB=$(B_RESULTS)/step2/6_final.odb \
	  HANDOFF_GDS=$(B_RESULTS)/step2/6_final.gds HANDOFF_OUT=build/handoff/b
	$(MAKE) --no-print-directory g125-handoff

handoff-views: $(HANDOFF_OUT)/manifest.txt

$(HANDOFF_OUT)/eeu.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

# LEF, NETLISTS AND SPEF
$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_OUT)
	$(call handoff_run,layout,ODB=$(HANDOFF_ODB) OUT=$(HANDOFF_OUT) RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	  CAP_FACTORS="$(HANDOFF_CAP_FACTORS)" $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl,$(HANDOFF_LAYOUT))

# SDC
# Each mode's constraints are read with every corner's parasitics loaded and written out resolved.
$(HANDOFF_OUT)/eeu_%.sdc: $(HANDOFF_CONSTRAINTS)/eeu_%.sdc $(HANDOFF_CONSTRAINTS)/eeu_common.sdc \
  $(HANDOFF_CONSTRAINTS)/eeu_crossings.sdc flow/strict_sdc.tcl scripts/handoff_sdc.tcl $(HANDOFF_ODB) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/eeu_%.spef)
	$(call handoff_run,sdc_$*,MODE=$* ODB=$(HANDOFF_ODB) OUT=$(HANDOFF_OUT) CORNERS="$(HANDOFF_CORNERS)" \
	  CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))") \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,$@)

# LIBERTY
# The models come from the functional SDC. write_timing_model counts a port's driving cell into
# every arc, the clock insertion included, while the top times its own drivers, so the models are
# written from a copy without set_driving_cell. Each corner has a session of its own, because with
# several corners loaded the fast model gets the slow clock-to-output and hides hold misses.
$(HANDOFF_WORK)/eeu_model.sdc: $(HANDOFF_OUT)/eeu_func.sdc
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_OUT)/eeu_%.lib: $(HANDOFF_OUT)/eeu_%.spef $(HANDOFF_WORK)/eeu_model.sdc flow/strict_sdc.tcl scripts/handoff_model.tcl
	$(call handoff_run,model_$*,CORNER_NAME=$(HANDOFF_NAME_$*) LIBS="$(HANDOFF_LIBS_$*)" ODB=$(HANDOFF_ODB) \
	  SPEF=$< SDC=$(HANDOFF_WORK)/eeu_model.sdc LIB=$@ $(HANDOFF_OPENROAD) scripts/handoff_model.tcl,$@)

# CHECKS
# Each SDC is read alone on the netlist, and the models are compared with the netlist's ports and
# with one another.
$(HANDOFF_WORK)/check_sdc_%.passed: $(HANDOFF_OUT)/eeu_%.sdc $(HANDOFF_OUT)/eeu.v flow/strict_sdc.tcl scripts/handoff_check.tcl
	$(call handoff_run,check_sdc_$*,SDC=$< NETLIST=$(HANDOFF_OUT)/eeu.v LIBS="$(HANDOFF_LIBS_slow)" \
	  $(HANDOFF_STA) scripts/handoff_check.tcl,$@,warnings)
	@touch $@

$(HANDOFF_WORK)/check_models.passed: $(HANDOFF_LIBERTY) $(HANDOFF_OUT)/eeu.v scripts/handoff_check.tcl
	$(call handoff_run,check_models,MODELS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME_$(corner)) $(HANDOFF_OUT)/eeu_$(corner).lib)" \
	  NETLIST=$(HANDOFF_OUT)/eeu.v LIBS="$(HANDOFF_LIBS_slow)" $(HANDOFF_STA) scripts/handoff_check.tcl,$@,warnings)
	@touch $@

# MANIFEST
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	@{ echo "# views of $(abspath $(HANDOFF_ODB)) and $(abspath $(HANDOFF_GDS)): file, bytes, sha256 prefix"; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%-16s %11d  %s\n' $$(basename $$view) $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16); \
	  done; } > $@
	@cat $@
