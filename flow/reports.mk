# Own reports of the routed levels

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ifndef pnr_run
include tools/tools.mk
endif

REPORTS ?= build/reports
REPORTS_DEV := build/reports_dev

# Routed views, written by the flow
REPORT_LINE_VIEWS ?= build/drx_line/final
REPORT_TOP_VIEWS  ?= build/drx_top/final
LINE_FINAL_NETLIST ?= $(REPORT_LINE_VIEWS)/drx_line.v
LINE_FINAL_DEF     ?= $(REPORT_LINE_VIEWS)/drx_line.def
LINE_FINAL_SPEF    ?= $(REPORT_LINE_VIEWS)/drx_line_CORNER.spef
TOP_FINAL_NETLIST  ?= $(REPORT_TOP_VIEWS)/drx_top.v
TOP_FINAL_DEF      ?= $(REPORT_TOP_VIEWS)/drx_top.def
TOP_FINAL_SPEF     ?= $(REPORT_TOP_VIEWS)/drx_top_CORNER.spef
LINE_FINAL_LEF     ?= build/drx_line/abstract/drx_line.lef

# Cases and limits
REPORT_MODES   ?= func shift
REPORT_CORNERS ?= slow fast
REPORT_LEVELS  ?= drx_line drx_top
REPORT_PENDING ?= signoff/pending
REPORT_CONFIG_drx_line ?= flow/drx_line/config.mk
REPORT_CONFIG_drx_top  ?= flow/drx_top/config.mk
MAX_CHANNEL_UM := 30

# Kit views of both levels
REPORT_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REPORT_SRAMS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
REPORT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
REPORT_LIBS_slow := $(REPORT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(REPORT_SRAMS),$(REPORT_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
REPORT_LIBS_fast := $(REPORT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(REPORT_SRAMS),$(REPORT_KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
REPORT_CELL_LEFS := $(REPORT_PLATFORM)/lef/sg13g2_tech.lef $(REPORT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
REPORT_LEFS_drx_line := $(REPORT_CELL_LEFS) $(REPORT_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
REPORT_LEFS_drx_top  := $(REPORT_CELL_LEFS) $(foreach m,$(REPORT_SRAMS),$(REPORT_KIT)/sg13g2_sram/lef/$(m).lef) \
  $(LINE_FINAL_LEF)

# Stand-in views of the placed levels, and their own report folder
REPORT_DEV_VARS := REPORT_LINE_VIEWS=$(REPORTS_DEV)/line REPORT_TOP_VIEWS=$(REPORTS_DEV)/top \
  LINE_FINAL_LEF=$(REPORTS_DEV)/top/drx_line.lef REPORTS=$(REPORTS_DEV)/reports \
  REPORT_CONFIG_drx_line=$(REPORTS_DEV)/line/config.mk REPORT_CONFIG_drx_top=$(REPORTS_DEV)/top/config.mk

# Run one flat case in the router: $(1) script, $(2) mode, $(3) corner, $(4) log name
define report_flat
MODE=$(2) CORNER=$(3) LIBS="$(REPORT_LIBS_$(3))" OUT=$(REPORTS) PENDING=$(REPORT_PENDING) LOG=$(REPORTS)/$(4).log \
  TOP_NETLIST=$(TOP_FINAL_NETLIST) LINE_NETLIST=$(LINE_FINAL_NETLIST) \
  TOP_SPEF=$(subst CORNER,$(3),$(TOP_FINAL_SPEF)) LINE_SPEF=$(subst CORNER,$(3),$(LINE_FINAL_SPEF)) \
  $(call pnr_run,$(1),$(REPORTS)/$(4).log) > /dev/null || status=1; \
grep -E '^(report_[a-z_]+: (FAIL|ERROR|open|worst)|Error)' $(REPORTS)/$(4).log | head -n 20;
endef

# Print the rows of the cases, or where a case wrote none
#   $(1) table, $(2) heading, $(3) row files
define report_table
{ echo "$(2)"; for row in $(3); do \
    if [[ -s $$row ]]; then grep -v '^tree\|^bus' $$row; else echo "$$row: not written, see its log"; fi; \
  done; } | tee $(1);
endef

.PHONY: report-cuts estimate-cuts test-estimate-cuts timing-flat report-clocks report-gray report-utilization report-repair report-line-repair report-scan-tree test-report-line-repair test-report-scan-tree test-scan-enable-tree test-report-repair test-share-ties test-share-ties-case reports reports-dev test-reports
reports: timing-flat report-clocks report-gray report-utilization
timing-flat report-clocks report-gray report-utilization report-line-repair report-scan-tree reports-dev test-reports: override THREADS := 2

# Flat timing in each mode and corner
timing-flat:
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/timing_flat_*.txt
	@status=0; \
	$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
	  echo "timing-flat: $(mode) at $(corner)"; \
	  $(call report_flat,scripts/report_timing_flat.tcl,$(mode),$(corner),timing_flat_$(mode)_$(corner)))) \
	$(call report_table,$(REPORTS)/timing_flat.txt,mode   corner setup WNS  setup TNS  hold WNS   hold TNS  verdict,\
	  $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/timing_flat_$(mode)_$(corner).txt))) \
	exit $$status

# Clock trees at each corner
report-clocks:
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/clocks_*.txt
	@status=0; \
	$(foreach corner,$(REPORT_CORNERS),\
	  echo "report-clocks: $(corner)"; \
	  $(call report_flat,scripts/report_clocks.tcl,func,$(corner),clocks_$(corner))) \
	$(call report_table,$(REPORTS)/clocks.txt,tree                   corner    regs macros  earliest insertion    skew  verdict,\
	  $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/clocks_$(corner).txt)) \
	exit $$status

# Gray pointer buses at each corner
report-gray:
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/gray_*.txt
	@status=0; \
	$(foreach corner,$(REPORT_CORNERS),\
	  echo "report-gray: $(corner)"; \
	  $(call report_flat,scripts/report_gray.tcl,func,$(corner),gray_$(corner))) \
	$(call report_table,$(REPORTS)/gray.txt,bus                  corner delay of each bit (ns)                 worst  spread  verdict,\
	  $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/gray_$(corner).txt)) \
	exit $$status

# Utilization and plain channels of each level
report-utilization:
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/utilization_*.txt
	@status=0; \
	$(foreach level,$(REPORT_LEVELS),\
	  echo "report-utilization: $(level)"; \
	  LEVEL=$(level) OUT=$(REPORTS) MAX_CHANNEL=$(MAX_CHANNEL_UM) CONFIG=$(REPORT_CONFIG_$(level)) PENDING=$(REPORT_PENDING) \
	    DEF=$(if $(filter drx_line,$(level)),$(LINE_FINAL_DEF),$(TOP_FINAL_DEF)) LEFS="$(REPORT_LEFS_$(level))" \
	    $(call pnr_run,scripts/report_utilization.tcl,$(REPORTS)/utilization_$(level).log) > /dev/null || status=1; \
	  grep -v '^\[\|^read \|^wrote \|generated-by' $(REPORTS)/utilization_$(level).log;) \
	exit $$status

# Repair cells of the partition by the nets they serve, placed and routed
LINE_REPAIR_RESULTS ?= build/drx_line/orfs/results/ihp-sg13g2/drx_line/base
LINE_REPAIR_STAGES  ?= 3_6_place_repair_timing 6_final
report-line-repair:
	@mkdir -p $(REPORTS)
	@status=0; \
	for stage in $(LINE_REPAIR_STAGES); do \
	  echo "report-line-repair: drx_line at $$stage"; \
	  rm -f $(REPORTS)/line_repair_$$stage.txt; \
	  ODB=$(LINE_REPAIR_RESULTS)/$$stage.odb OUT=$(REPORTS)/line_repair_$$stage.txt \
	    $(call pnr_run,scripts/report_line_repair.tcl,$(REPORTS)/line_repair_$$stage.log) > /dev/null || status=1; \
	  if [[ -s $(REPORTS)/line_repair_$$stage.txt ]]; then cat $(REPORTS)/line_repair_$$stage.txt; \
	  else echo "report-line-repair: no table for $$stage, see line_repair_$$stage.log"; status=1; fi; \
	done; \
	exit $$status

# Scan enable tree of the partition, placed and routed
report-scan-tree:
	@mkdir -p $(REPORTS)
	@status=0; \
	for stage in $(LINE_REPAIR_STAGES); do \
	  echo "report-scan-tree: drx_line at $$stage"; \
	  ODB=$(LINE_REPAIR_RESULTS)/$$stage.odb SCAN_ENABLE=scan_en \
	    $(call pnr_run,scripts/report_scan_tree.tcl,$(REPORTS)/scan_tree_$$stage.log) > /dev/null || status=1; \
	  grep -q 'cells,' $(REPORTS)/scan_tree_$$stage.log || status=1; \
	  grep '^report_scan_tree:' $(REPORTS)/scan_tree_$$stage.log; \
	done; \
	exit $$status

# The partition's census must fail on a missing database
test-report-line-repair:
	bash tests/cases/report_line_repair/run.sh

# The scan enable census must fail on a missing database
test-report-scan-tree:
	bash tests/cases/report_scan_tree/run.sh

# The scan enable hook must rebuild the placed tree and refuse bad copies
test-scan-enable-tree:
	LEFS="$(LINE_LEFS)" SLOW_LIBS="$(LINE_SLOW_LIBS)" SDC=$(LINE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  bash tests/cases/scan_enable_tree/run.sh

# Stand-in views from the placed levels, for trying the reports before routing
# The placed files change while the flow runs, so they are copied first.
reports-dev:
	@for file in build/drx_line/placed.def build/drx_top/placed.def $(LINE_FINAL_LEF) \
	    build/drx_line/abstract/drx_line_slow.lib build/drx_line/abstract/drx_line_fast.lib; do \
	  [[ -s $$file ]] || { echo "reports-dev: $$file is missing"; exit 1; }; done
	mkdir -p $(REPORTS_DEV)/line $(REPORTS_DEV)/top
	cp build/drx_line/placed.def $(REPORTS_DEV)/line/placed.def
	cp build/drx_top/placed.def $(REPORTS_DEV)/top/placed.def
	cp $(LINE_FINAL_LEF) build/drx_line/abstract/drx_line_slow.lib build/drx_line/abstract/drx_line_fast.lib $(REPORTS_DEV)/top/
	LEVEL=drx_line OUT=$(REPORTS_DEV)/line LAYOUT=$(REPORTS_DEV)/line/placed.def SDC=constraints/drx_line.sdc \
	  CONFIG=flow/drx_line/config.mk \
	  LEFS="$(REPORT_LEFS_drx_line)" SLOW_LIBS="$(REPORT_LIBS_slow)" FAST_LIBS="$(REPORT_LIBS_fast)" \
	  PLATFORM_DIR=$(REPORT_PLATFORM) BUILD_TREE=1 \
	  $(call pnr_run,scripts/report_dev_inputs.tcl,$(REPORTS_DEV)/line/dev.log) > /dev/null
	LEVEL=drx_top OUT=$(REPORTS_DEV)/top LAYOUT=$(REPORTS_DEV)/top/placed.def SDC=constraints/drx_top.sdc \
	  CONFIG=flow/drx_top/config.mk \
	  LEFS="$(REPORT_CELL_LEFS) $(foreach m,$(REPORT_SRAMS),$(REPORT_KIT)/sg13g2_sram/lef/$(m).lef) $(REPORTS_DEV)/top/drx_line.lef" \
	  SLOW_LIBS="$(REPORT_LIBS_slow) $(REPORTS_DEV)/top/drx_line_slow.lib" \
	  FAST_LIBS="$(REPORT_LIBS_fast) $(REPORTS_DEV)/top/drx_line_fast.lib" \
	  PLATFORM_DIR=$(REPORT_PLATFORM) BUILD_TREE=1 \
	  $(call pnr_run,scripts/report_dev_inputs.tcl,$(REPORTS_DEV)/top/dev.log) > /dev/null
	@echo "reports-dev: views in $(REPORTS_DEV)/line and $(REPORTS_DEV)/top; give the reports $(REPORT_DEV_VARS)"

# Each report must fail on its bad cases
test-reports: reports-dev
	bash tests/cases/reports/run.sh

# Repair and tie cells of the top, stage by stage. Each stage names the cells
# that are new since the stage before it, from the lists the earlier stages
# write, and every pin tied at the stage before must keep its value.
REPAIR_RESULTS ?= build/drx_top/orfs/results/ihp-sg13g2/drx_top/base
REPAIR_OUT     ?= $(REPORTS)/repair
REPAIR_STAGES  ?= placement=3_6_place_repair_timing post-tree=4_cts global-route=5_1_grt routed-ECO=6_final
REPAIR_LONG_WIRE_UM := 200
REPAIR_FANOUT_LIMIT := 8

report-repair:
	@mkdir -p $(REPAIR_OUT)
	@prior=""; ties="$(REPAIR_TIES_REFERENCE)"; \
	for item in $(REPAIR_STAGES); do \
	  stage=$${item%%=*}; database=$(REPAIR_RESULTS)/$${item#*=}.odb; \
	  echo "report-repair: $$stage from $$database"; \
	  DB=$$database STAGE=$$stage OUT=$(REPAIR_OUT) PRIOR="$$prior" TIES_REFERENCE="$$ties" \
	    LONG_WIRE=$(REPAIR_LONG_WIRE_UM) FANOUT_LIMIT=$(REPAIR_FANOUT_LIMIT) \
	    $(call pnr_run,scripts/report_repair.tcl,$(REPAIR_OUT)/repair_$$stage.log) > /dev/null \
	    || { grep 'report_repair: ' $(REPAIR_OUT)/repair_$$stage.log | tail -n 5; exit 1; }; \
	  grep 'report_repair: all' $(REPAIR_OUT)/repair_$$stage.log || true; \
	  prior="$$prior $$stage=$(REPAIR_OUT)/repair_$${stage}_cells.txt"; \
	  ties=$(REPAIR_OUT)/repair_$${stage}_ties.txt; last=$$stage; \
	done; \
	cat $(REPAIR_OUT)/repair_$$last.txt

# Nets and tracks across the strip's cuts, from a database with global-route
# guides (scripts/report_cuts.tcl)
CUTS_ODB ?= $(call ORFS_RESULTS,drx_top)/5_1_grt.odb
CUTS_OUT ?= $(REPORTS)/cuts.txt
report-cuts:
	@mkdir -p $(dir $(CUTS_OUT))
	ODB=$(CUTS_ODB) OUT=$(CUTS_OUT) CUT_STEP=250 CUT_STEP_Y=100 \
	  $(call pnr_run,scripts/report_cuts.tcl,$(CUTS_OUT).log)
	cat $(CUTS_OUT)

# Estimate of a candidate arrangement's nets across the same cuts, from a
# placed reference and its census (scripts/estimate_cuts.tcl)
ESTIMATE_ODB ?= $(call ORFS_RESULTS,drx_top)/3_place.odb
ESTIMATE_CENSUS ?= $(CUTS_OUT)
ESTIMATE_CANDIDATE ?= tests/cases/estimate_cuts/as_built.tcl
ESTIMATE_OUT ?= $(REPORTS)/estimate.txt
ESTIMATE_CUTS_X ?= 259.2 511.2 763.2 1008.0 1260.0 1512.0 1756.8 2008.8 2260.8 2512.8 2757.6 3009.6 3261.6 3506.4 3758.4 4010.4
ESTIMATE_CUTS_Y ?= 105.48 206.28 307.08 407.88 508.68 609.48 710.28
estimate-cuts:
	@mkdir -p $(dir $(ESTIMATE_OUT))
	ODB=$(ESTIMATE_ODB) CENSUS=$(ESTIMATE_CENSUS) CANDIDATE=$(ESTIMATE_CANDIDATE) OUT=$(ESTIMATE_OUT) \
	  CUTS_X="$(ESTIMATE_CUTS_X)" CUTS_Y="$(ESTIMATE_CUTS_Y)" \
	  $(call pnr_run,scripts/estimate_cuts.tcl,$(ESTIMATE_OUT).log)
	cat $(ESTIMATE_OUT)

# The estimate must give the reference its own census and fail on bad inputs
test-estimate-cuts:
	bash tests/cases/estimate_cuts/run.sh

# The census must fail on its bad cases
test-report-repair:
	bash tests/cases/report_repair/run.sh

# The tie sharing hook on one database, and its cases
SHARE_TIES_HOOK ?= flow/scripts/share_ties.tcl
test-share-ties-case:
	DB=$(SHARE_TIES_DB) HOOK=$(SHARE_TIES_HOOK) TIE_SHARE_RADIUS=30 TIE_SHARE_FANOUT=8 \
	  $(call pnr_run,tests/cases/share_ties/hook.tcl,$(SHARE_TIES_LOG))

test-share-ties:
	bash tests/cases/share_ties/run.sh
