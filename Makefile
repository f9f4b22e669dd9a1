# Lobito-DRX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4

include tools/tools.mk

# Kit views
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM     := $(KIT)/sg13g2_sram
LINE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_MACROS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist

LINE_SLOW_LIBS := $(CELL_LIB) $(foreach m,$(LINE_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
LINE_FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(LINE_MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
LINE_TYP_LIBS  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(LINE_MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
TOP_SLOW_LIBS  := $(CELL_LIB) $(foreach m,$(TOP_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)

# Layout views: the flow platform's technology LEF holds the grid's via rules
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LINE_LEFS := $(FLOW_TECH_LEF) $(CELL_LEF) $(foreach m,$(LINE_MACROS),$(SRAM)/lef/$(m).lef)

# Sources, packages first
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
LINE_RTL := $(call packages_first,$(sort $(wildcard rtl/common/*.sv rtl/line/*.sv)))
TOP_RTL  := $(call packages_first,$(sort $(wildcard rtl/common/*.sv rtl/line/*.sv rtl/top/*.sv)))

# Build folders and the files that sign-off reads
LINE := build/drx_line
TOP  := build/drx_top
LINE_SYNTH  := $(LINE)/synth.v
LINE_PLACED := $(LINE)/placed.def
LINE_ODB    := $(LINE)/placed.odb
LINE_LEF    := $(LINE)/abstract/drx_line.lef
LINE_SLOW   := $(LINE)/abstract/drx_line_slow.lib
LINE_FAST   := $(LINE)/abstract/drx_line_fast.lib
LINE_TYP    := $(LINE)/abstract/drx_line_typ.lib
TOP_SYNTH   := $(TOP)/synth.v
TOP_PLACED  := $(TOP)/placed.def
TOP_ODB     := $(TOP)/placed.odb
TOP_LEFS := $(FLOW_TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(LINE_LEF)

# Constraints, with a stand-in in the build folder until the real ones exist
LINE_SDC ?= $(firstword $(wildcard constraints/drx_line.sdc) $(LINE)/minimal.sdc)
TOP_SDC  ?= $(firstword $(wildcard constraints/drx_top.sdc) $(TOP)/minimal.sdc)

.PHONY: all synth-line synth-top place-line place-top abstract-line \
        early-line early-top check-floorplan test-check-floorplan images \
        sim verilate clean-line clean-top

all: synth-line place-line abstract-line synth-top place-top check-floorplan images

# Synthesis
synth-line: $(LINE_SYNTH)
synth-top: $(TOP_SYNTH)

$(LINE_SYNTH): $(LINE_RTL) $(LINE_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(LINE)
	$(call synth_run,drx_line,$(LINE),$(LINE_SDC),$(LINE_RTL),$(LINE_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(LINE_MACROS),$(SRAM)/lef/$(m).lef),,)

$(TOP_SYNTH): $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(wildcard $(LINE_SLOW))
	mkdir -p $(TOP)
	$(call synth_run,drx_top,$(TOP),$(TOP_SDC),$(TOP_RTL),$(TOP_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(wildcard $(LINE_LEF)),\
	  drx_line,$(wildcard $(LINE_SLOW)))

# Layout through placement, in the stock flow. A new netlist or SDC restarts it
# from synthesis, and FROM names the first stage to redo otherwise.
#   $(1) level, $(2) netlist, $(3) SDC, $(4) flow targets
FROM ?= 2_1
ORFS_RESULTS = $(abspath build/$(1)/orfs/results/ihp-sg13g2/$(1)/base)
define orfs
mkdir -p $(call ORFS_RESULTS,$(1))
cmp -s $(2) $(call ORFS_RESULTS,$(1))/1_2_yosys.v || cp $(2) $(call ORFS_RESULTS,$(1))/1_2_yosys.v
cmp -s $(3) $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc || cp $(3) $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc
cd $(call ORFS_RESULTS,$(1)) && \
  if [[ 1_2_yosys.v -nt 1_synth.odb || 1_2_yosys.sdc -nt 1_synth.odb ]]; then rm -f 1_synth.* [2-9]_*; fi && \
  for file in [2-9]_*; do [[ ! -e $$file || "$$file" < "$(FROM)" ]] || rm -f $$file; done
$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/$(1)/orfs) \
  $(PNR_FLOW_VARS) \
  -o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc $(4)
endef

place-line: $(LINE_PLACED)
place-top: $(TOP_PLACED)

$(LINE_PLACED): $(LINE_SYNTH) $(LINE_SDC) flow/drx_line/config.mk $(wildcard flow/scripts/*.tcl)
	$(call orfs,drx_line,$(LINE_SYNTH),$(LINE_SDC),place place_repair_timing)
	LEVEL=drx_line OUT=$(abspath $(LINE)) RESULTS=$(call ORFS_RESULTS,drx_line) STAGE=3_6_place_repair_timing \
	  SLOW_LIBS="$(LINE_SLOW_LIBS)" DRX_SCRIPTS=$(abspath flow/scripts) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/report_place.tcl,$(LINE)/report_place.log)

$(TOP_PLACED): $(TOP_SYNTH) $(TOP_SDC) $(LINE_LEF) $(LINE_SLOW) flow/drx_top/config.mk $(wildcard flow/scripts/*.tcl)
	$(call orfs,drx_top,$(TOP_SYNTH),$(TOP_SDC),place place_repair_timing)
	LEVEL=drx_top OUT=$(abspath $(TOP)) RESULTS=$(call ORFS_RESULTS,drx_top) STAGE=3_6_place_repair_timing \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" DRX_SCRIPTS=$(abspath flow/scripts) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/report_place.tcl,$(TOP)/report_place.log)

# Partition abstract from the placed line, one corner a session
abstract-line: $(LINE_LEF) $(LINE_SLOW) $(LINE_FAST) $(LINE_TYP)

$(LINE_LEF) $(LINE_SLOW) $(LINE_FAST) $(LINE_TYP) &: $(LINE_PLACED) flow/scripts/partition_abstract.tcl
	mkdir -p $(LINE)/abstract
	CORNER=slow CORNER_LIBS="$(LINE_SLOW_LIBS)" OUT=$(abspath $(LINE)/abstract) \
	  RESULTS=$(call ORFS_RESULTS,drx_line) STAGE=3_6_place_repair_timing PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/partition_abstract.tcl,$(LINE)/abstract/slow.log)
	CORNER=fast CORNER_LIBS="$(LINE_FAST_LIBS)" OUT=$(abspath $(LINE)/abstract) \
	  RESULTS=$(call ORFS_RESULTS,drx_line) STAGE=3_6_place_repair_timing PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/partition_abstract.tcl,$(LINE)/abstract/fast.log)
	CORNER=typ CORNER_LIBS="$(LINE_TYP_LIBS)" OUT=$(abspath $(LINE)/abstract) \
	  RESULTS=$(call ORFS_RESULTS,drx_line) STAGE=3_6_place_repair_timing PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/partition_abstract.tcl,$(LINE)/abstract/typ.log)

# Early sign-off of constraints and placement
early-line: $(LINE_PLACED)
	signoff run signoff/drx_line.toml --early $(LINE_PLACED) --out $(LINE)/early

early-top: $(TOP_PLACED) $(LINE_TYP)
	signoff run signoff/drx_top.toml --early $(TOP_PLACED) --out $(TOP)/early

# Floorplan and scan targets of both levels
check-floorplan: $(LINE_PLACED) $(TOP_PLACED)
	LEVEL=drx_line DEF=$(LINE_PLACED) LEFS="$(LINE_LEFS)" CONFIG=flow/drx_line/config.mk LIMITS=signoff/drx_line.limits.toml \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	LEVEL=drx_top DEF=$(TOP_PLACED) LEFS="$(TOP_LEFS)" CONFIG=flow/drx_top/config.mk LIMITS=signoff/drx_top.limits.toml \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on the bad case
test-check-floorplan: $(LINE_PLACED) $(TOP_PLACED)
	bash tests/cases/check_floorplan/run.sh

# Placement and congestion pictures from the placed DEFs
images: $(LINE_PLACED) $(TOP_PLACED)
	mkdir -p doc/images
	LEVEL=drx_line DEF=$(LINE_PLACED) LEFS="$(LINE_LEFS)" OUT=doc/images IMAGE_WIDTH=500 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/scripts/images.tcl
	LEVEL=drx_top DEF=$(TOP_PLACED) LEFS="$(TOP_LEFS)" OUT=doc/images IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/scripts/images.tcl
	if command -v pngquant > /dev/null; then \
	  pngquant --force --ext .png 32 doc/images/drx_line_*.png doc/images/drx_top_*.png; \
	else \
	  echo "images: no pngquant, pictures left at full size"; \
	fi

# Benches: tb/NAME.f lists the sources and the bench, with its top named NAME.
# A bench's closing count of failed runs fails the target too.
BENCH ?= drx_line_tb
SEED  ?= 1
sim: tb/$(BENCH).f
	mkdir -p build/sim
	$(call sim_run,tb/$(BENCH).f,$(BENCH),$(SEED),build/sim/$(BENCH).log)
	! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed' build/sim/$(BENCH).log

verilate: tb/$(BENCH).f
	mkdir -p build/sim/$(BENCH).obj
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module $(BENCH) \
	  -f tb/$(BENCH).f --Mdir build/sim/$(BENCH).obj -o $(BENCH)
	build/sim/$(BENCH).obj/$(BENCH) +verilator+seed+$(SEED) 2>&1 | tee build/sim/$(BENCH).verilator.log
	! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed' build/sim/$(BENCH).verilator.log

clean-line:
	rm -rf $(LINE)/orfs $(LINE_SYNTH) $(LINE_PLACED) $(LINE_ODB) $(LINE)/abstract

clean-top:
	rm -rf $(TOP)/orfs $(TOP_SYNTH) $(TOP_PLACED) $(TOP_ODB)

# Reset, scan shift and equivalence checks
include tools/checks.mk

# Every check of a landing, as continuous integration runs it
.PHONY: check
check:
	THREADS=$(THREADS) bash scripts/check_all.sh
