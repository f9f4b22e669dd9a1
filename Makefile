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

# Python with KLayout's module, for own checks that read GDS and marker files
PYTHON_EXE ?= /opt/eda/bin/python3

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

.PHONY: all synth-line synth-top place-line place-top grt-line grt-top route-line route-top final-line final-top abstract-line \
        early-line early-top check-floorplan test-check-floorplan test-crossing-registers test-useful-skew images images-routed \
        sim verilate clean-line clean-top

all: synth-line place-line abstract-line synth-top place-top check-floorplan images

# Content stamps: a stage counts its sources by content, not by date, so a
# fresh checkout beside a kept build folder redoes only what changed
STAMPS := build/stamps
FLOW_SCRIPTS := $(sort $(wildcard flow/scripts/*.tcl))
stamp = $(STAMPS)/$(1).sum
STAMP_line-synth  = $(LINE_RTL) $(LINE_SDC) $(SYNTH_SCRIPT)
STAMP_top-synth   = $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
STAMP_line-place  = $(LINE_SDC) flow/drx_line/config.mk $(FLOW_SCRIPTS) tools/tools.mk
STAMP_top-place   = $(TOP_SDC) flow/drx_top/config.mk $(FLOW_SCRIPTS) tools/tools.mk
STAMP_final       = flow/scripts/final_views.tcl
STAMP_abstract    = flow/scripts/partition_abstract.tcl
STAMP_VALUES_final = slow_cap_scale=$(SLOW_CAP_SCALE)

# Rewrite a stamp only when the sums of its sources change. Comment lines
# are left out, so that a note in a setting file redoes nothing.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(STAMP_$*); do \
	  [[ -r $$file ]] || { echo "stamp: missing $$file"; exit 1; }; \
	  printf '%s ' "$$file"; { grep -v '^[[:space:]]*#' "$$file" || true; } | sha256sum; \
	done > $@.new
	@echo "$(STAMP_VALUES_$*)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: sources of $* changed"; fi

.PHONY: FORCE
FORCE:

# Synthesis
synth-line: $(LINE_SYNTH)
synth-top: $(TOP_SYNTH)

$(LINE_SYNTH): $(call stamp,line-synth)
	mkdir -p $(LINE)
	$(call synth_run,drx_line,$(LINE),$(LINE_SDC),$(LINE_RTL),$(LINE_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(LINE_MACROS),$(SRAM)/lef/$(m).lef),,)

# The top is synthesized against the routed partition's view. Listed as a
# prerequisite so that the netlist is the same whichever target starts it.
$(TOP_SYNTH): $(call stamp,top-synth) $(LINE_SLOW) $(LINE_LEF)
	mkdir -p $(TOP)
	$(call synth_run,drx_top,$(TOP),$(TOP_SDC),$(TOP_RTL),$(TOP_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(LINE_LEF),\
	  drx_line,$(LINE_SLOW))

# Layout through placement, in the stock flow. A new netlist or SDC restarts it
# from synthesis, and FROM names the first stage to redo otherwise.
#   $(1) level, $(2) netlist, $(3) SDC, $(4) flow targets, $(5) first stage
#   to redo when it is not FROM
FROM ?= 2_1
ORFS_RESULTS = $(abspath build/$(1)/orfs/results/ihp-sg13g2/$(1)/base)
define orfs
mkdir -p $(call ORFS_RESULTS,$(1))
cmp -s $(2) $(call ORFS_RESULTS,$(1))/1_2_yosys.v || cp $(2) $(call ORFS_RESULTS,$(1))/1_2_yosys.v
cmp -s $(3) $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc || cp $(3) $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc
cd $(call ORFS_RESULTS,$(1)) && \
  if [[ 1_2_yosys.v -nt 1_synth.odb || 1_2_yosys.sdc -nt 1_synth.odb ]]; then rm -f 1_synth.* [2-9]_*; fi && \
  for file in [2-9]_*; do [[ ! -e $$file || "$$file" < "$(or $(5),$(FROM))" ]] || rm -f $$file; done
$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/$(1)/orfs) \
  $(PNR_FLOW_VARS) \
  -o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc $(4)
endef

place-line: $(LINE_PLACED)
place-top: $(TOP_PLACED)

$(LINE_PLACED): $(LINE_SYNTH) $(call stamp,line-place)
	$(call orfs,drx_line,$(LINE_SYNTH),$(LINE_SDC),place place_repair_timing)
	LEVEL=drx_line OUT=$(abspath $(LINE)) RESULTS=$(call ORFS_RESULTS,drx_line) STAGE=3_6_place_repair_timing \
	  SLOW_LIBS="$(LINE_SLOW_LIBS)" DRX_SCRIPTS=$(abspath flow/scripts) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/report_place.tcl,$(LINE)/report_place.log)

$(TOP_PLACED): $(TOP_SYNTH) $(LINE_LEF) $(LINE_SLOW) $(call stamp,top-place)
	$(call orfs,drx_top,$(TOP_SYNTH),$(TOP_SDC),place place_repair_timing)
	LEVEL=drx_top OUT=$(abspath $(TOP)) RESULTS=$(call ORFS_RESULTS,drx_top) STAGE=3_6_place_repair_timing \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" DRX_SCRIPTS=$(abspath flow/scripts) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_run,flow/scripts/report_place.tcl,$(TOP)/report_place.log)

# Clock tree and global route, where layout ideas are judged
grt-line: $(LINE)/grt.stamp
grt-top: $(TOP)/grt.stamp

$(LINE)/grt.stamp: $(LINE_PLACED)
	$(call orfs,drx_line,$(LINE_SYNTH),$(LINE_SDC),cts grt,4)
	touch $@

$(TOP)/grt.stamp: $(TOP_PLACED)
	$(call orfs,drx_top,$(TOP_SYNTH),$(TOP_SDC),cts grt,4)
	touch $@

# Detailed routing, fill and the final database of each level
route-line: $(LINE)/route.stamp
route-top: $(TOP)/route.stamp

$(LINE)/route.stamp: $(LINE)/grt.stamp
	$(call orfs,drx_line,$(LINE_SYNTH),$(LINE_SDC),route finish,5_2)
	touch $@

$(TOP)/route.stamp: $(TOP)/grt.stamp
	$(call orfs,drx_top,$(TOP_SYNTH),$(TOP_SDC),route finish,5_2)
	touch $@

# Final views of each level: DEF, netlist and SPEF at each corner, each
# corner in a session of its own
LINE_FINAL := $(LINE)/final
TOP_FINAL  := $(TOP)/final
TOP_FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach m,$(TOP_MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
final-line: $(LINE_FINAL)/drx_line_fast.spef
final-top: $(TOP_FINAL)/drx_top_fast.spef

# $(1) level, $(2) final folder, $(3) slow libraries, $(4) fast libraries.
# The slow corner's wire capacitance is the extraction's times this factor.
SLOW_CAP_SCALE := 1.12
define final_views
mkdir -p $(2)
for corner in slow fast; do \
  libs="$(3)"; scale=$(SLOW_CAP_SCALE); [[ $$corner == fast ]] && libs="$(4)" && scale=1.0; \
  LEVEL=$(1) OUT=$(abspath $(2)) RESULTS=$(call ORFS_RESULTS,$(1)) CORNER=$$corner CORNER_LIBS="$$libs" CAP_SCALE=$$scale \
    PLATFORM_DIR=$(PLATFORM_DIR) $(call pnr_run,flow/scripts/final_views.tcl,$(2)/$$corner.log) || exit 1; \
done
cp $(call ORFS_RESULTS,$(1))/6_final.gds build/$(1)/final.gds
cp $(2)/$(1).def build/$(1)/final.def
endef

$(LINE_FINAL)/drx_line_fast.spef: $(LINE)/route.stamp $(call stamp,final)
	$(call final_views,drx_line,$(LINE_FINAL),$(LINE_SLOW_LIBS),$(LINE_FAST_LIBS))

$(TOP_FINAL)/drx_top_fast.spef: $(TOP)/route.stamp $(call stamp,final)
	$(call final_views,drx_top,$(TOP_FINAL),$(TOP_SLOW_LIBS) $(LINE_SLOW),$(TOP_FAST_LIBS) $(LINE_FAST))

# Partition abstract from the routed line, one corner a session, each from
# that corner's SPEF
abstract-line: $(LINE_LEF) $(LINE_SLOW) $(LINE_FAST) $(LINE_TYP)

$(LINE_LEF) $(LINE_SLOW) $(LINE_FAST) $(LINE_TYP) &: $(LINE_FINAL)/drx_line_fast.spef $(call stamp,abstract)
	mkdir -p $(LINE)/abstract
	for corner in slow fast typ; do \
	  case $$corner in slow) libs="$(LINE_SLOW_LIBS)";; fast) libs="$(LINE_FAST_LIBS)";; typ) libs="$(LINE_TYP_LIBS)";; esac; \
	  spef=$(abspath $(LINE_FINAL))/drx_line_$$corner.spef; [[ $$corner == typ ]] && spef=$(abspath $(LINE_FINAL))/drx_line_slow.spef; \
	  CORNER=$$corner CORNER_LIBS="$$libs" OUT=$(abspath $(LINE)/abstract) SPEF=$$spef \
	    RESULTS=$(call ORFS_RESULTS,drx_line) STAGE=6_final STAGE_SDC=6_final.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,flow/scripts/partition_abstract.tcl,$(LINE)/abstract/$$corner.log) || exit 1; \
	done

# Early sign-off of constraints and placement
early-line: $(LINE_PLACED)
	signoff run signoff/drx_line.toml --early $(LINE_PLACED) --out $(LINE)/early

early-top: $(TOP_PLACED) $(LINE_TYP)
	signoff run signoff/drx_top.toml --early $(TOP_PLACED) --out $(TOP)/early

# Floorplan and scan targets of both levels
check-floorplan: $(LINE_PLACED) $(TOP_PLACED)
	LEVEL=drx_line DEF=$(LINE_PLACED) LEFS="$(LINE_LEFS)" CONFIG=flow/drx_line/config.mk LIMITS=signoff/drx_line.limits.toml PENDING=signoff/pending \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	LEVEL=drx_top DEF=$(TOP_PLACED) LEFS="$(TOP_LEFS)" CONFIG=flow/drx_top/config.mk LIMITS=signoff/drx_top.limits.toml PENDING=signoff/pending \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on the bad case
test-check-floorplan: $(LINE_PLACED) $(TOP_PLACED)
	bash tests/cases/check_floorplan/run.sh

# The crossing registers' placement step must stop on bad patterns
test-crossing-registers: $(LINE_PLACED)
	bash tests/cases/crossing_registers/run.sh

# The SRAM clock step of the tree hook must stop on bad settings
test-useful-skew:
	PNR="$(PNR_EXE) -exit -no_splash -threads 2" bash tests/cases/useful_skew/run.sh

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

# Pictures of both routed levels
images-routed: $(LINE_FINAL)/drx_line_fast.spef $(TOP_FINAL)/drx_top_fast.spef
	mkdir -p doc/images
	LEVEL=drx_line_routed DEF=$(LINE_FINAL)/drx_line.def LEFS="$(LINE_LEFS)" OUT=doc/images IMAGE_WIDTH=500 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/scripts/images.tcl
	LEVEL=drx_top_routed DEF=$(TOP_FINAL)/drx_top.def LEFS="$(TOP_LEFS)" OUT=doc/images IMAGE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/scripts/images.tcl
	rm -f doc/images/drx_line_routed_congestion.png doc/images/drx_top_routed_congestion.png
	if command -v pngquant > /dev/null; then \
	  pngquant --force --ext .png 32 doc/images/drx_line_routed_*.png doc/images/drx_top_routed_*.png; \
	else \
	  echo "images: no pngquant, pictures left at full size"; \
	fi

# Benches: tb/NAME.f lists the sources and the bench, with its top named NAME.
# A bench passes only on its closing BENCH PASS line.
BENCH ?= drx_line_tb
SEED  ?= 1
sim: tb/$(BENCH).f
	mkdir -p build/sim
	$(call sim_run,tb/$(BENCH).f,$(BENCH),$(SEED),build/sim/$(BENCH).log)
	grep -q '^BENCH PASS' build/sim/$(BENCH).log

# The bench's own checks must fail on each bad case
.PHONY: test-bench-checks
test-bench-checks:
	THREADS=$(THREADS) bash tests/cases/bench_checks/run.sh

verilate: tb/$(BENCH).f
	mkdir -p build/sim/$(BENCH).obj
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module $(BENCH) \
	  -f tb/$(BENCH).f --Mdir build/sim/$(BENCH).obj -o $(BENCH)
	build/sim/$(BENCH).obj/$(BENCH) +verilator+seed+$(SEED) 2>&1 | tee build/sim/$(BENCH).verilator.log
	grep -q '^BENCH PASS' build/sim/$(BENCH).verilator.log

clean-line:
	rm -rf $(LINE)/orfs $(LINE_SYNTH) $(LINE_PLACED) $(LINE_ODB) $(LINE)/abstract

clean-top:
	rm -rf $(TOP)/orfs $(TOP_SYNTH) $(TOP_PLACED) $(TOP_ODB)

# Reset, scan shift, equivalence and unit testbench checks
include tools/checks.mk

# Own reports of the routed levels, and the routed-layout check
include flow/reports.mk
include flow/route_check.mk
-include flow/area.mk
-include flow/handoff.mk
-include flow/release_reports.mk
-include flow/eco.mk
-include flow/eco2.mk

# DRC of the partition's GDS with the kit's SRAM layouts read in, which
# sign-off takes as black boxes. Density is left to sign-off.
KIT_DRC ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
LINE_MACRO_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
DRC_LINE_GDS ?= $(LINE)/final.gds
DRC_LINE_WORK ?= build/checks/drc_line
.PHONY: check-drc-line test-drc-with-macros
check-drc-line: $(LINE)/route.stamp
	$(PYTHON_EXE) scripts/drc_with_macros.py --gds $(DRC_LINE_GDS) --top drx_line \
	  --macro-gds $(LINE_MACRO_GDS) --deck $(KIT_DRC) --work $(DRC_LINE_WORK) \
	  --threads $(THREADS) --deck-option=--no_density

test-drc-with-macros:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/drc_with_macros/run.sh

# Whole sign-off of the partition, the top of release 1.2 and the ECO tops
# of releases 1.3 and 1.4, from the routed layouts, then the own reports and
# checks, the partition's DRC with its SRAMs read in first
.PHONY: signoff
signoff: $(LINE)/route.stamp $(LINE_FAST) $(TOP)/final/drx_top_fast.spef $(ECO_FINAL)/drx_top_fast.spef \
         $(ECO2_FINAL)/drx_top_fast.spef
	signoff run signoff/drx_line.toml -j $(THREADS)
	$(MAKE) check-drc-line
	signoff run signoff/drx_top.toml -j $(THREADS)
	signoff run signoff/drx_top_eco.toml -j $(THREADS)
	signoff run signoff/drx_top_eco2.toml -j $(THREADS)
	$(MAKE) reports
	$(MAKE) reports-eco check-floorplan-eco check-x-eco check-scan-eco check-equiv-final-eco
	$(MAKE) reports-eco2 check-floorplan-eco2 check-x-eco2 check-scan-eco2 check-equiv-final-eco2

# Every check of a landing, as continuous integration runs it
.PHONY: check
check:
	THREADS=$(THREADS) bash scripts/check_all.sh
