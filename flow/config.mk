export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = baldachin_sfb
export DESIGN_NICKNAME  = baldachin_sfb

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# DESIGN
# The source list is design.json's, so the flow and sign-off read the same RTL.
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang

# SDC_SCAN_ENABLE makes func.sdc leave the scan enable free. FUNC_SDC names the
# file for hooks after the clock tree, where ORFS has unset SDC_FILE.
export SDC_FILE        = $(FLOW_DIR)/sdc/func.sdc
export FUNC_SDC        = $(FLOW_DIR)/sdc/func.sdc
export SDC_SCAN_ENABLE = free

# SRAM MACROS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export SRAM_MACROS
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS              = slow fast

# RUN
# The stock metrics stay off: test_mode selects a clock ahead of the port
# budgets' reference pin, where report_checks -from does not end.
export NUM_CORES           = 8
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# The SRAM wrappers stay whole modules. Flat synthesis otherwise merges their
# identical BIST collar flops, and one flop then drives the BIST pins of
# macros across the die (2.8 ns slew at the pins). Slang names each instance's
# module after its path.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS     = 1
QUEUE_WRAPPERS    = $(foreach queue,u_lq0 u_lq1 u_lq2 u_lq3 u_l2q u_l3q,sfb_sram_2p$$baldachin_sfb.$(queue).u_sram)
SCHEDULE_WRAPPERS = $(foreach table,u_sch1a u_sch1b u_sch2a u_sch2b u_sch3a u_sch3b,sfb_sram_1p$$baldachin_sfb.$(table))
export SYNTH_KEEP_MODULES = $(QUEUE_WRAPPERS) $(SCHEDULE_WRAPPERS)

# OUTLINE
# Frozen with the RTL: 3:2 with the long side east-west, sized for 52% from
# the cell area after the clock tree at freeze (doc/floorplan.rst). Its
# width is a whole number of sites and its height a whole number of rows,
# and the margins put the core origin on the Metal2 and Metal3 track grids.
export CORE_WIDTH_UM  = 2228.64
export CORE_HEIGHT_UM = 1485.54
export CORE_MARGIN_X  = 15.36
export CORE_MARGIN_Y  = 15.12
export CORE_AREA := $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), \
  $(CORE_MARGIN_X) + $(CORE_WIDTH_UM), $(CORE_MARGIN_Y) + $(CORE_HEIGHT_UM) }')
export DIE_AREA  := $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", 2 * $(CORE_MARGIN_X) + $(CORE_WIDTH_UM), \
  2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT_UM) }')

# The floorplan check holds the final cells and macros to this share of the
# core, in percent, and the placed ones to it less the share that the clock
# tree, hold and repair cells add after placement.
export TARGET_UTILIZATION          = 52
export UTILIZATION_TOLERANCE_PCT   = 3
export UTILIZATION_AFTER_PLACE_PCT = 4

# FLOORPLAN
export MACRO_GAP_UM        = 40
export MACRO_HALO_UM       = 10
export MIDDLE_END_MIN_UM   = 250
export SOUTH_WINDOW_UM     = 250
export MAKE_TRACKS         = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TAP_LENGTH_UM   = 210
export PDN_TAP_HEIGHT_UM   = 10
export PDN_TAP_MIN_STRAPS  = 3

# SCAN
export SCAN_CHAINS         = 8
export SCAN_BALANCE_PCT    = 1
export SCAN_SYNC_PATTERNS  = u_core_rst.* u_cfg_rst.* *_sync.*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# PLACEMENT
# Timing-driven global placement on the frozen RTL gave +0.762 ns at the slow
# corner after placement repair against -0.008 ns without it, 389 fewer
# buffers, no setup miss at global route against 60, and the same scan
# chains (run place-tdp).
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/grid_check.tcl

# SCAN PORTS
export SCAN_PORT_BUFFER = sg13g2_buf_2

# PARASITIC ESTIMATES
# Capacitance scale by corner for the repair at and after the clock tree
# (set_rc.tcl), with repair of slew and load leaving a fifth of the limit
# free, from the gap between estimates and extraction in run full-b1679b6.
export RC_CAP_SCALE_SLOW    = 1.25
export RC_CAP_SCALE_FAST    = 0.88
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/set_rc.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so clusters stay at 8
# sinks and long branches are buffered every 100 um. With the tree builder's
# own choice, every clock buffer was sg13g2_buf_16 (3,200 of them, 0.145 mm2).
# Leaves and branches now take sg13g2_buf_4 and sg13g2_buf_8 under a
# sg13g2_buf_16 root: 0.06 mm2 less cell area, and the SRAM branch still
# 1.10 ns early at the slow corner (run cts-buffers). Buffers every 200 um made
# the register tree so short that the SRAM branch fell below 0.75 ns early.
# The SRAM clock pins get a branch of their own from the clock port once the
# register tree is built (cts_sram_split.tcl, cts_sram_branch.tcl), with one
# buffer per macro just beyond the 10 um halo and one per macro row.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export CTS_ROOT_BUFFER   = sg13g2_buf_16
export CTS_BUFFERS       = sg13g2_buf_4 sg13g2_buf_8
export CTS_LEAF_BUFFER   = sg13g2_buf_4
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -root_buf $(CTS_ROOT_BUFFER) -buf_list {$(CTS_BUFFERS)} -sink_clustering_buffer $(CTS_LEAF_BUFFER)
export SRAM_CLOCK_SPINE_CELL       = sg13g2_buf_16
export SRAM_CLOCK_LOCAL_CELL       = sg13g2_buf_8
export SRAM_CLOCK_LOCAL_OFFSET_UM  = 15
export SRAM_CLOCK_ROOT_INSET_UM    = 20
export CLOCK_MAX_WIRE_UM           = 300
export CLOCK_LEAF_MAX_UM           = 250
export CLOCK_MUX_PATTERN           = *_clk_mux.u_cell
export SHIFT_TAP_MAX_UM            = 300
export PRE_CTS_TCL                 = $(FLOW_DIR)/scripts/cts_sram_split.tcl
export POST_CTS_TCL                = $(FLOW_DIR)/scripts/cts_repair.tcl

# The stock repair after the tree would still count the port budgets from
# the ideal clock, so it is skipped and cts_repair.tcl repairs both corners
# after the func SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05

# Shift-mode hold is repaired once the tree stands, with the same 0.05 ns
# margin as func hold.
export MODE_HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# The layer adjustments come with the floorplan (fastroute.tcl) and stay in
# the database. global_route stops on any overflow. Antennas are repaired by
# route_antennas.tcl in place of the stock pass, which has no ratio margin.
export SKIP_ANTENNA_REPAIR         = 1
export ANTENNA_REPAIR_ITERATIONS   = 5
export ANTENNA_RATIO_MARGIN_PCT    = 30
export POST_GLOBAL_ROUTE_TCL       = $(FLOW_DIR)/scripts/route_antennas.tcl

# DETAILED ROUTE AND FILL
# Plain fill cells only. The kit's decap cells break M1.b beside routed
# wires, and fill cells carry nothing but the rails.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
