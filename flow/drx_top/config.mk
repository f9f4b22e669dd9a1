# Top level

export DESIGN_NAME     = drx_top
export DESIGN_NICKNAME = drx_top
export PLATFORM        = ihp-sg13g2

export DRX_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)
DRX_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))../..)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist
LINE_VIEWS := $(DRX_ROOT)/build/drx_line/abstract

# Macro views, with the routed partition's abstract and GDS
export ADDITIONAL_LEFS      = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(m).lef) $(LINE_VIEWS)/drx_line.lef
export ADDITIONAL_GDS       = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(m).gds) $(DRX_ROOT)/build/drx_line/final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(LINE_VIEWS)/drx_line_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(LINE_VIEWS)/drx_line_fast.lib
export CORNERS = slow fast

# Cell timing from the kit, as sign-off reads it. The flow platform carries
# an older release of the cells' Liberty (0.1.3 against the kit's 0.1.4),
# against which repair and the routed ECO read paths up to 0.38 ns faster.
CELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# Floorplan: four partitions 20.16 um apart and an 805.1 um strip, 9.6 um
# from the die to the core. The strip is bound by east-west routing, not by
# its cells: about 2,300 um of the width has a macro in both rows, and 1,400
# to 1,800 nets cross the middle third. A kept strip must end global route
# with no gcell edge short of free tracks over the release partition and the
# partition with the scan enable tree by location. The 1.1 strip (790.0 um)
# failed over the latter (runs V5, G0S), and so did the candidates that took
# demand off its binding cuts (C1 mirrored partitions, C2 banks inward).
# Four rows more, all in the channel under the tone row, is the lowest
# strip that met it over both partitions (runs H4C and H4CS); three rows
# more met it over the latter alone (H3CS, H3C), and one and two rows did
# not (H1CS, H2CS).
export DIE_AREA  = 0 0 4094.48 1929.14
export CORE_AREA = 9.6 11.34 4084.8 1916.46
export MAKE_TRACKS   = $(DRX_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(DRX_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan flops and clock gates, before the grid
export POST_FLOORPLAN_TCL = $(DRX_SCRIPTS)/post_floorplan.tcl
export SCAN_ENABLE = scan_en
export SCAN_IN     = scan_in
export SCAN_OUT    = scan_out
export SCAN_CHAINS = core_clk 36,37,38,39,40,41,42,43,44,45,46,47 reg_clk 48
export SCAN_SYNC_PATTERN = *.meta$$*
export SCAN_BAND = 40
# End each chain at the flop nearest its output pin, so the output path stays short
export SCAN_TAIL_AT_PIN = 1

# Partitions on the south edge, two macro rows in the strip above them.
# TOP_LINE_ORIENTS (R0 or MY each) can mirror partitions about their
# vertical axis; mirroring partitions 2 and 3 (run C1) moved the congestion
# to the middle of the channel, and all stand in R0.
export MACRO_PLACEMENT_TCL = $(DRX_SCRIPTS)/macros_top.tcl
export TOP_LINE_ORIENTS = R0 R0 R0 R0
export TOP_LINE_X     = 15.36
export TOP_LINE_Y     = 11.34
export TOP_LINE_PITCH = 1020.96
# The FFT row stands against the core's north edge: cells above it joined the
# band only through its gaps, whose cut was over its tracks
export TOP_NORTH_CHANNEL = 0
export TOP_NORTH_ROW = u_fft.u_banks+u_fft.u_banks u_fft.u_twiddle u_fft.u_rotation u_fft.u_banks+u_fft.u_banks
# Paired macros keep at least 1.92 um apart, because the SRAMs carry Metal3
# wires and NWell up to their side edges, which would short or break spacing
# if the macros met. The two tables stay single, so that the gap in the
# middle takes the clock and the north pins.
export TOP_PAIR_GAP = 1.92
export MACRO_MIN_SPACE = 1.92
export TOP_SOUTH_ROW = u_tone.u_taps u_tone.u_taps u_tone.u_bits u_tone.u_error_queue
# Facing rows: the tone memories face the band from below, clear of each
# partition's pin cluster by the margin. The stacked arrangement (tone row
# under the FFT row, pins south) failed global route at the same height.
export TOP_ARRANGEMENT = facing
# The channel between the partitions and the tone row carries each
# partition's bus to its gap; the rows added to the strip went here (runs
# H5S and H5CS: the same height added above the tone row left edges short
# after repair, added below it none)
export TOP_SOUTH_CHANNEL = 115.12
export TOP_GAP_MARGIN = 10
export MACRO_PLACE_HALO = 6 6
export TAPCELL_TCL = $(DRX_SCRIPTS)/cut_rows.tcl
export PDN_TCL     = $(DRX_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(DRX_SCRIPTS)/pdn_gap_straps.tcl

# Pins once the partitions stand
export POST_MACRO_PLACE_TCL = $(DRX_SCRIPTS)/pins_top.tcl
export TOP_WEST_PIN_Y = 1143
export TOP_BAND_PIN_MARGIN = 6

# Placement: the tone stage's products on the butterfly's multipliers carry
# wide buses across the strip, and at a density of 0.68 global routing
# overflowed (GRT-0116); at 0.60 the cells spread enough to route
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DRX_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL  = $(DRX_SCRIPTS)/pin_registers.tcl
export PIN_REGISTER_GAP = 6
export PORT_REGISTERS = 1
export POST_GLOBAL_PLACE_TCL = $(DRX_SCRIPTS)/release_fixed.tcl
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT = 100

# Floorplan targets for the check
export OUTLINE_SOURCE = runs H4C and H4CS, the lowest strip whose global route ended with no gcell edge short over both partitions
export UTILIZATION_TARGET = 60
export PIN_SIDES = lane* south reg_* west sym_strobe west pt_in* west pt_out* east * north
export PAIRED_PINS = pt_in pt_out
export MACRO_FACES = u_fft. south u_tone. north u_line none
export MAX_PARTITION_GAP = 30
export GRID_LAYERS = Metal1 Metal5 TopMetal1 TopMetal2
export SUPPLY_PIN_LAYER = TopMetal2

# Clock tree: leaves within the cells' fanout limit of 8, then repair with
# the port budgets counted from the built tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Skew limit of this level's tree, in ns; the two levels share 0.8 ns
export CLOCK_SKEW_LIMIT = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DRX_SCRIPTS)/post_cts.tcl
export DRX_SDC = $(DRX_ROOT)/constraints/drx_top.sdc
export HOLD_SLACK_MARGIN = 0.1
# FFT banks whose read data is short take their clock a tree level or two
# earlier. Read registers are not delayed: that took the flat skew of the
# core tree to 1.16 ns, past its limit of 0.8 ns.
export USEFUL_SKEW_MACROS = u_fft.u_banks.g_bank*.u_bank.u_macro
export USEFUL_SKEW_READ = 0.1
export USEFUL_SKEW_MACRO_SPARE = 0.3
export USEFUL_SKEW_FANOUT = 8
# Their clock stays within 0.3 ns before the earliest register, as the flat
# clock report asks, with 0.1 ns in hand for routing. Two levels up a deeper
# tree took two banks 0.41 ns ahead (run BT16).
export USEFUL_SKEW_WINDOW = 0.3
export USEFUL_SKEW_GUARD  = 0.1

# Repair margins: sign-off's extraction at the slow corner gives the strip's
# long wires about twice the resistance and 12% more capacitance than the
# router's extraction, and the worst paths lost 0.5 to 0.7 ns between the
# two. Repair keeps part of that in hand, and slew and capacitance keep 40%.
export SETUP_SLACK_MARGIN = 0.4
export SLEW_MARGIN = 40
export CAP_MARGIN = 40

# Routing: fill cells only, since decap cells over Metal1 break its rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# After repair, a whole global route again (the incremental router had left
# 8 to 24 gcell edges short where the first route left none), then antennas
# again with 10% in hand
export POST_GLOBAL_ROUTE_TCL = $(DRX_SCRIPTS)/global_route_final.tcl
export ANTENNA_RATIO_MARGIN = 10

# Timing ECO after detailed routing, on wires timed as sign-off times them:
# the kit's resistances and 12% more capacitance at the slow corner
export POST_DETAIL_ROUTE_TCL = $(DRX_SCRIPTS)/eco_timing.tcl
export PRE_FILLCELL_TCL      = $(DRX_SCRIPTS)/eco_timing.tcl
export ECO_SLOW_CAP_SCALE = 1.12
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_SETUP_MARGIN = 0.5
export ECO_HOLD_MARGIN  = 0.1
export ECO_SPLIT_CELL   = sg13g2_buf_4
# Slow stages of failing setup paths, on routed wires longer than the
# length, are split at their middle as well (delay in ns, length in um)
export ECO_SPLIT_STAGE_DELAY  = 0.8
export ECO_SPLIT_STAGE_LENGTH = 150
export ECO_SKEW_CELL    = sg13g2_buf_1
export ECO_SKEW_TARGET  = 0.15
# Delayed read register clocks stay within this much of the earliest register
export ECO_SKEW_WINDOW  = 0.7
export ECO_SKEW_MACROS  = RM_IHPSG13_*
export ECO_BLOCK_CLOCK_CELL = sg13g2_buf_2

# Designed core clock trunk ahead of the tree, off unless CLOCK_TRUNK = 1.
# The tree is then built below the trunk's taps, and the branches are
# balanced by delay cells after it. The routed ECO's partition clock
# alignment is left out with the trunk, because its 0.4 ns step put the
# partitions' latest registers 0.3 ns after the strip's (run CK1).
export CLOCK_TRUNK ?= 0
ifeq ($(CLOCK_TRUNK),1)
export PRE_CTS_TCL = $(DRX_SCRIPTS)/clock_trunk.tcl
export ECO_BLOCK_CLOCK_CELL =
endif
export CLOCK_TRUNK_PORT        = core_clk
export CLOCK_TRUNK_CELL        = sg13g2_buf_16
export CLOCK_TRUNK_DRIVER_CELL = sg13g2_buf_8
export CLOCK_TRUNK_DELAY_CELL  = sg13g2_buf_4
export CLOCK_TRUNK_DELAY_LIMIT = 16
export CLOCK_TRUNK_COLUMNS     = 1
export CLOCK_TRUNK_LAYERS      = Metal4-Metal5

# Tie sharing before global routing: each tie that drives one pin joins the
# ties of its neighbours within the radius, up to the cells' fanout limit of
# 8. At 6 um it pairs each bit's SRAM BIST data and mask pins, 5.6 um apart
# with no pin between. Radii of 12 and 30 um saved more but added 4 to 5%
# overflow along the SRAM pin edges (runs TR4 and TR2).
export PRE_GLOBAL_ROUTE_TCL = $(DRX_SCRIPTS)/share_ties.tcl
export TIE_SHARE_RADIUS = 6
export TIE_SHARE_FANOUT = 8
