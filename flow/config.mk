# DESIGN
export DESIGN_NAME = eeu
export DESIGN_NICKNAME = eeu
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(EEU_RTL)
export SDC_FILE = $(DESIGN_DIR)/../constraints/eeu_flow.sdc
export EEU_SDC_DIR = $(DESIGN_DIR)/../constraints

# The SRAM views come from the kit, whose Liberty states the output load limit in pF. The flow
# platform's copy gives 6.4e-14 pF, which stops repair_design (RSZ-0169).
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib

# Slow and fast corners are timed together from the floorplan on.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Makes every SDC read fail on a name that matches nothing.
export PLATFORM_TCL = $(DESIGN_DIR)/strict_sdc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# FLOORPLAN
export EEU_UTILIZATION = 0.5
export EEU_ASPECT = 1.6667
export EEU_CORE_MARGIN = 10
export EEU_MACRO_GAP = 3
export EEU_CHANNEL_KEEPOUT = 2.5

# The die is derived from the scan netlist in the floorplan hook, which replaces this first outline.
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.6
export CORE_MARGIN = $(EEU_CORE_MARGIN)

export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/scan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/die.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/rows.tcl
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/pins.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/supply.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/placed.tcl

# DETAILED PLACEMENT
# Sign-off extracts the slow corner with 12% more capacitance than the nominal rules, which left
# 25 pins over the 300 fF limit on r08, so repair keeps 20% in hand on capacitance and slew.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/legalized.tcl

# CLOCK TREE
# The fanout limit of 8 holds on clock nets too, so it bounds the leaf clusters. At 100 um the
# trunk's buf_16 stages drove 0.04 pF each and cost 0.12 ns per stage, so they stand twice as far.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# The trunk runs from a buffer at the pin to the die centre, with a repeater every 500 um, and
# splits into the two macro columns and the north and south core halves. The tree builder works
# below one tap per channel and per core region.
export EEU_CLOCK_BUFFER = sg13g2_buf_16

# Below the taps the tree builder chose buf_16 at every level when left to itself, three of them
# under a trim-table gate of four flops, and the tree took 136,000 um2 on r11. Levels of buf_8
# and leaves of buf_4, each driving at most eight sinks, halve that at the same insertion.
export EEU_TREE_BUFFER = sg13g2_buf_8
export EEU_LEAF_BUFFER = sg13g2_buf_4
export EEU_TRUNK_REPEATER_DISTANCE = 500
export EEU_CORE_TAP_COLUMNS = 4
export EEU_CLOCK_PAD_STEP = 0.10
export EEU_GATE_SPAN = 200
export EEU_CLOCK_WIRE_LAYER = Metal5
export PRE_CTS_TCL = $(DESIGN_DIR)/trunk.tcl
export HOLD_SLACK_MARGIN = 0.15

# The tree step's own repair runs on constraints read before the tree, whose port delays have no
# reference register yet. Repair runs in the hook instead, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/clocked.tcl

# The stock metrics time every path from the inputs, which can fail to finish once the port
# delays refer to a register clock pin behind a clock gate that scan_en drives. They are left out
# in every stage, and the hooks report slack, size and clock arrival instead.
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_layers.tcl
export EEU_ROUTE_HOLD_MARGIN = 0.05
export EEU_ROUTE_SETUP_MARGIN = 0.05
export EEU_ROUTE_ELECTRICAL_MARGIN = 40
export EEU_ROUTE_REPAIR_PASSES = 2
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/routed.tcl

# Global route keeps going with overflow, so that its database and maps can be read. The grt
# target fails on any overflow left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# DETAILED ROUTE
# Fill without decap cells, whose Metal1 breaks the kit's M1.b rule.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8


# SCAN AND SPARES
# Spare clusters and scan chains go in after global placement and ahead of the first repair,
# which then buffers the long chain links. Spares stand on a staggered grid of this pitch in um
# (rows one pitch apart, clusters two pitches apart in a row).
export EEU_SPARE_PITCH = 106
export PRE_RESIZE_TCL = $(DESIGN_DIR)/scan_and_spares.tcl
