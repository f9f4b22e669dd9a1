# Line partition

export DESIGN_NAME     = drx_line
export DESIGN_NICKNAME = drx_line
export PLATFORM        = ihp-sg13g2

export DRX_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYMBOL_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# Macro views at every corner
export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SYMBOL_SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SYMBOL_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SYMBOL_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SYMBOL_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(SYMBOL_SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Cell timing from the kit, as sign-off reads it. The flow platform carries
# an older release of the cells' Liberty (0.1.3 against the kit's 0.1.4),
# against which repair and the routed ECO read paths up to 0.38 ns faster.
CELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# Floorplan: a 205 um strip beside the stack, and 289 rows, in which the
# cell area of run L22 after the clock tree (381,953 um2) fills 62% of the
# placeable area beside the SRAMs and their halos (615,300 um2). The rows
# start on the 3.78 um grid from the die's origin, and the die ends one row
# above the core, as it begins one row below it. The core stays at least
# 2.4 um inside the die, so that only TopMetal1 straps reach its edges.
# The rows that this outline gave up came out of the logic below the stack,
# because the north band and the pin channel carried 176 and 219 nets east
# on Metal3 in L22, close to their 191 and 222 tracks.
export DIE_AREA  = 0 0 1000.8 1099.98
export CORE_AREA = 2.4 3.78 998.4 1096.2
export MAKE_TRACKS   = $(DRX_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(DRX_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export IO_CONSTRAINTS = $(DRX_SCRIPTS)/pins_line.tcl
export LINE_LANE_PIN_X = 40.32

# Scan flops and clock gates, before the grid
export POST_FLOORPLAN_TCL = $(DRX_SCRIPTS)/post_floorplan.tcl
export SCAN_ENABLE = scan_en
export SCAN_IN     = scan_in
export SCAN_OUT    = scan_out
export SCAN_CHAINS = core_clk 0,1,2,3,4,5,6,7 lane_clk 8
export SCAN_SYNC_PATTERN = *.meta$$*
export SCAN_BAND = 40
# Chains in fans from their pins, so that each starts and ends beside them
export SCAN_ORDER = fans

# Symbol-buffer stack: logic band above it, a pin channel below the middle
# SRAM, the lowest SRAM facing the logic south of the stack
export MACRO_PLACEMENT_TCL = $(DRX_SCRIPTS)/macros_line.tcl
export LINE_NORTH_BAND  = 94.5
export LINE_PIN_CHANNEL = 110
export LINE_STACK_GAP_ROWS = 1
# Macros keep 1.92 um apart at least, since the kit's SRAMs carry Metal2 to
# 0.025 um inside their north and south edges, and Metal3 and NWell up to
# their side edges
export MACRO_MIN_SPACE = 1.92
export MACRO_PLACE_HALO = 6 6
export TAPCELL_TCL = $(DRX_SCRIPTS)/cut_rows.tcl
export PDN_TCL     = $(DRX_SCRIPTS)/pdn_line.tcl

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DRX_SCRIPTS)/scan_stitch.tcl
# Launch registers of the Gray write pointer beside their first stages.
# Held as well, the level crossings' pairs crowded the rows under the
# lowest SRAM, and global routing failed with congestion (run LP7).
export CROSSING_FIRST_STAGES = u_lane_read.g_gray_sync*.u_sync.meta*
export PRE_GLOBAL_PLACE_TCL  = $(DRX_SCRIPTS)/pin_registers.tcl
export PIN_REGISTER_GAP = 6
export POST_GLOBAL_PLACE_TCL = $(DRX_SCRIPTS)/release_fixed.tcl

# Scan enable tree by location, ahead of the repair after placement, off
# unless LINE_SCAN_TREE = 1. Every repair rebuilt the placer's tree on
# scan_en, which only its limits bind (599 cells, 4,890 um2 and 18 deep
# when routed in LS1). Groups of at most eight loads, each buffer sized to
# the slew target, are then held. In LS3 the routed tree has 398 cells of
# 3,010 um2, and the routed cell area fell from 384,700 to 379,433 um2
# (61.7%) with the clock tree's leaf cell below. The top over the 1.1
# partition and over LS3 failed global route on the 1.1 strip (V1, V5); the
# strip four rows higher routes over both (H4CS, H4C), so it is on.
export LINE_SCAN_TREE ?= 1
ifeq ($(LINE_SCAN_TREE),1)
export PRE_RESIZE_TCL = $(DRX_SCRIPTS)/scan_enable_tree.tcl
export SCAN_ENABLE_GROUP = 8
export SCAN_ENABLE_SLEW = 0.8
endif
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT = 100

# Floorplan targets for the check
export OUTLINE_SOURCE = run L22 after the clock tree, 381,953 um2 of cells at 62%
export UTILIZATION_TARGET = 62
export PIN_SIDES = lane_* south * north
export MACRO_FACES = u_symbol_buffer.g_bank[0] north u_symbol_buffer.g_bank[1] south u_symbol_buffer.g_bank[2] south
export GRID_LAYERS = Metal1 Metal5 TopMetal1
export SUPPLY_PIN_LAYER = TopMetal1

# Clock tree: leaves of five sinks, then repair with the port budgets
# counted from the built tree. With leaves filled to the cells' fanout
# limit of 8, the tree builder drove them with sg13g2_buf_16 and buf_8
# once the crossing registers moved (15,891 um2 of tree against 7,561 in
# AL6, run LP1). Leaves of five came out as inverters of size 2 (7,953 um2).
export CTS_CLUSTER_SIZE = 5
export CTS_CLUSTER_DIAMETER = 60
# With the scan enable tree built by location, the same tree builder drove
# the leaves with buf_8 and buf_16 (17,761 um2 of tree against 7,953, run
# LS2), so they are held to sg13g2_inv_2 with it (6,476 um2, LS3).
ifeq ($(LINE_SCAN_TREE),1)
export CTS_LEAF_CELL = sg13g2_inv_2
endif
# Skew limit of this level's tree, in ns; the two levels share 0.8 ns
export CLOCK_SKEW_LIMIT = 0.25
# Tree loads that their driver reaches only round the SRAM stack move to a
# net of the same depth on their own side (run LG1)
export CLOCK_SIDE_DETOUR = 200
export CLOCK_SIDE_WINDOW = 0.1
export CLOCK_SIDE_FANOUT = 8
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired from global routing on, once the long wires have their
# slew buffers. Padded after the tree, the write data into the SRAM stack
# kept its hold cells when those buffers came, and 217 of AL6's 414 hold
# cells had more slack in the final views than their own delay.
export POST_CTS_HOLD = 0
export POST_CTS_TCL = $(DRX_SCRIPTS)/post_cts.tcl
# SRAMs clocked ahead of the tree by their inputs' hold need, off unless
# LINE_SRAM_EARLY = 1. The SRAMs need about 1.0 ns of hold on their inputs
# at the slow corner, and the write data reaches the lowest SRAM straight
# from its registers. Each SRAM whose inputs miss hold after the tree takes
# its clock from a tree net higher up, at most 0.3 ns before the earliest
# register less a guard of 0.05 ns for the drift to the final views. In LM2
# the SRAMs were clocked 0.13 to 0.22 ns early, their inputs drew 129 hold
# cells instead of 157, and the routed cells came to 382,318 um2 instead of
# 384,700. It stays off because the top over the partition with both
# changes missed setup (run V2).
export LINE_SRAM_EARLY ?= 0
ifeq ($(LINE_SRAM_EARLY),1)
export USEFUL_SKEW_HOLD_MACROS = u_symbol_buffer.g_bank*.u_sram.u_macro
endif
export USEFUL_SKEW_WINDOW = 0.3
export USEFUL_SKEW_GUARD  = 0.05
export USEFUL_SKEW_LEVELS = 6
export USEFUL_SKEW_FANOUT = 8
export USEFUL_SKEW_HOLD_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export DRX_SDC = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/drx_line.sdc)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
# From the tree on, repair keeps 0.15 ns, so that the timing view's minimum
# period stays within 8 ns on wires extracted as sign-off extracts them
# (7.78 ns in AL4). With 0.3 ns the repair's extra cells took the partition
# past 62% of its placeable area.
export LATE_SETUP_SLACK_MARGIN = 0.15
export PRE_GLOBAL_ROUTE_TCL = $(DRX_SCRIPTS)/late_margin.tcl

# Routing: fill cells only, since decap cells over Metal1 break its rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Antennas again with 10% in hand, after global route
export POST_GLOBAL_ROUTE_TCL = $(DRX_SCRIPTS)/antenna_margin.tcl
export ANTENNA_RATIO_MARGIN = 10

# Timing and limit ECO after detailed routing, on wires timed as sign-off
# times them: the kit's resistances and 12% more capacitance at the slow
# corner. AL4 left two slews and two capacitances over their limits at
# sign-off without it. A second round before fill, as at the top, left the
# router 24 violations short of closing in this denser layout, and shorts in
# the final extraction, so the partition runs one round.
export POST_DETAIL_ROUTE_TCL = $(DRX_SCRIPTS)/eco_timing.tcl
export ECO_SLOW_CAP_SCALE = 1.12
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_SETUP_MARGIN = 0.2
# The ECO times the routed wires as sign-off does, so its hold margin only
# covers the rerouted wires. With 0.1 ns it inserted 154 hold buffers in
# LP5, where 5 endpoints were below 0.05 ns.
export ECO_HOLD_MARGIN  = 0.05
export ECO_SPLIT_CELL   = sg13g2_buf_4
