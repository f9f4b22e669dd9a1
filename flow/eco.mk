# Release 1.3: the high-water registers, an ECO on the routed top of 1.2

ECO         := build/drx_top_eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH   := $(ECO)/synth.v

.PHONY: eco-sources eco-synth eco-sim eco-route eco-finish eco-final

# Patched copy of the RTL and the benches. The committed sources stay as
# release 1.2 froze them.
STAMP_eco-sources = $(ECO_PATCHES) $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.f))
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(call stamp,eco-sources)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  [[ -s $$patch ]] || { echo "eco-sources: missing $$patch"; exit 1; }; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/drx_top_tb#$(ECO_SRC)/tb/drx_top_tb#' \
	  tb/drx_top_tb.f > $(ECO_SRC)/drx_top_tb.f
	touch $@

# Synthesis of the patched copy, as the top is synthesized
STAMP_eco-synth = $(ECO_PATCHES) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/patched $(call stamp,eco-synth) $(LINE_SLOW) $(LINE_LEF)
	mkdir -p $(ECO)
	$(call synth_run,drx_top,$(ECO),$(TOP_SDC),$(ECO_RTL),$(TOP_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(LINE_LEF),\
	  drx_line,$(LINE_SLOW))

# Patched top bench, one run: RUN names the bench's test
RUN ?= registers
eco-sim: $(ECO_SRC)/patched
	mkdir -p $(ECO)/sim
	$(call sim_run,$(ECO_SRC)/drx_top_tb.f +run=$(RUN),drx_top_tb,$(SEED),$(ECO)/sim/$(RUN).log)
	grep -q '^BENCH PASS' $(ECO)/sim/$(RUN).log

# Patch of the routed top, derived from the patched synthesis
TOP_RESULTS := $(call ORFS_RESULTS,drx_top)
ECO_RESULTS := $(abspath build/drx_top/orfs/results/ihp-sg13g2/drx_top/eco)
ECO_PATCH   := $(ECO)/patch.tcl
ECO_LIBERTY := $(TOP_SLOW_LIBS) $(LINE_SLOW)

STAMP_eco-patch = scripts/eco_derive.py signoff/drx_top_eco_except.toml
$(ECO_PATCH): $(ECO_SYNTH) $(TOP)/route.stamp $(call stamp,eco-patch)
	python3 scripts/eco_derive.py --synth $(ECO_SYNTH) --routed $(TOP_RESULTS)/6_final.v \
	  --scope u_decoder. --liberty $(ECO_LIBERTY) --out $@.new --except-out $(ECO)/frozen_except.toml
	@cmp -s $(ECO)/frozen_except.toml signoff/drx_top_eco_except.toml || \
	  { echo "eco: the swept cells differ from signoff/drx_top_eco_except.toml; make eco-except writes it"; exit 1; }
	mv $@.new $@

# Write the committed list of swept cells from a new patch
.PHONY: eco-except
eco-except: $(ECO_SYNTH) $(TOP)/route.stamp
	python3 scripts/eco_derive.py --synth $(ECO_SYNTH) --routed $(TOP_RESULTS)/6_final.v \
	  --scope u_decoder. --liberty $(ECO_LIBERTY) --out $(ECO_PATCH).new --except-out signoff/drx_top_eco_except.toml

# ECO stage on the routed top: edits, placement of the new cells, routing
ECO_ENV = OUT_DIR=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(abspath $(TOP_SDC)) \
          SLOW_LIBS="$(TOP_SLOW_LIBS) $(LINE_SLOW)" FAST_LIBS="$(TOP_FAST_LIBS) $(LINE_FAST)" \
          FASTROUTE_TCL=$(abspath flow/scripts/fastroute.tcl) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
          SCAN_ENABLE=scan_en ECO_SCAN_CLOCK=core_clk ECO_BUFFER_CELL=sg13g2_buf_2 ECO_PLACE_DENSITY=0.6 \
          ECO_HOME=u_decoder ECO_PREFIX=eco
STAMP_eco-route = flow/eco/eco_top.tcl flow/scripts/fastroute.tcl
eco-route: $(ECO_RESULTS)/eco_1_route.odb

$(ECO_RESULTS)/eco_1_route.odb: $(ECO_PATCH) $(call stamp,eco-route)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ENV) BASE_ODB=$(TOP_RESULTS)/6_final.odb PATCH=$(abspath $(ECO_PATCH)) CHAINS_IN=$(abspath $(TOP_CHAINS)) \
	  $(call pnr_run,flow/eco/eco_top.tcl,$(ECO)/eco_route.log)

# Repair, antennas and fill of the ECO top
STAMP_eco-finish = flow/eco/eco_finish.tcl $(ECO_REPAIR_HOOK)
eco-finish: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_1_route.odb $(call stamp,eco-finish)
	$(ECO_ENV) BASE_SDC=$(TOP_RESULTS)/6_final.sdc RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SLOW_CAP_SCALE=$(SLOW_CAP_SCALE) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_REPAIR_HOOK=$(abspath $(ECO_REPAIR_HOOK)) ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1 ECO_AREA_PER_PERIOD=30 ECO_BUFFER_LOAD=0.08 ECO_BUFFER_DELAY=0.25 ECO_DRIVE_CELL=sg13g2_buf_4 \
	  ECO_CLOCK_LEAF_CELLS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
	  $(call pnr_run,flow/eco/eco_finish.tcl,$(ECO)/eco_finish.log)

# The flow's final report and GDS merge, as a variant of the top
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/drx_top/config.mk) WORK_HOME=$(abspath build/drx_top/orfs) FLOW_VARIANT=eco \
	  $(PNR_FLOW_VARS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Final views of the ECO top, each corner in a session of its own
ECO_FINAL := $(ECO)/final
eco-final: $(ECO_FINAL)/drx_top_fast.spef

$(ECO_FINAL)/drx_top_fast.spef: $(ECO_RESULTS)/6_final.gds $(call stamp,final)
	mkdir -p $(ECO_FINAL)
	for corner in slow fast; do \
	  libs="$(TOP_SLOW_LIBS) $(LINE_SLOW)"; scale=$(SLOW_CAP_SCALE); \
	  [[ $$corner == fast ]] && libs="$(TOP_FAST_LIBS) $(LINE_FAST)" && scale=1.0; \
	  LEVEL=drx_top OUT=$(abspath $(ECO_FINAL)) RESULTS=$(ECO_RESULTS) CORNER=$$corner CORNER_LIBS="$$libs" \
	    CAP_SCALE=$$scale PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,flow/scripts/final_views.tcl,$(ECO_FINAL)/$$corner.log) || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds
	cp $(ECO_FINAL)/drx_top.def $(ECO)/final.def
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO)/scan_chains.txt

# Own checks of the ECO top: reports, floorplan, reset, scan and equivalence
.PHONY: reports-eco check-floorplan-eco check-x-eco check-scan-eco check-equiv-eco check-equiv-final-eco
ECO_REPORTS := build/reports_eco
reports-eco: $(ECO_FINAL)/drx_top_fast.spef
	$(MAKE) reports REPORT_TOP_VIEWS=$(ECO_FINAL) REPORTS=$(ECO_REPORTS) REPORT_LEVELS=drx_top

check-floorplan-eco: $(ECO_FINAL)/drx_top_fast.spef
	LEVEL=drx_top DEF=$(ECO)/final.def LEFS="$(TOP_LEFS)" CONFIG=flow/drx_top/config.mk \
	  LIMITS=signoff/drx_top.limits.toml PENDING=signoff/pending \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-x-eco: $(ECO_SYNTH) $(CHECK_LINE_SYNTH)
	@$(X_ENV) TOP_SOURCES="$(ECO_RTL)" TOP_NETLIST=$(ECO_SYNTH) X_OUT=$(CHECKS)/x_eco bash tests/x/run.sh

check-scan-eco: $(ECO_FINAL)/drx_top_fast.spef
	@$(SCAN_ENV) TOP_DEF=$(ECO)/final.def TOP_CHAINS=$(ECO)/scan_chains.txt TOP_NETLIST=$(ECO_FINAL)/drx_top.v \
	  SCAN_OUT=$(CHECKS)/scan_eco bash tests/scan/run.sh top

# Equivalence with the patched RTL, never with the frozen one
check-equiv-eco: $(ECO_SYNTH)
	@$(EQUIV_ENV) TOP_NETLIST=$(ECO_SYNTH) TOP_SOURCES="$(ECO_RTL)" EQUIV_OUT=$(CHECKS)/equiv_eco bash tools/equiv.sh top

check-equiv-final-eco: $(ECO_FINAL)/drx_top_fast.spef
	@$(EQUIV_ENV) TOP_NETLIST=$(ECO_FINAL)/drx_top.v TOP_SOURCES="$(ECO_RTL)" \
	  REMOVE_PORTS=scan_out EQUIV_OUT=$(CHECKS)/equiv_final_eco bash tools/equiv.sh top

# Routed-layout check of the ECO top, on the router's last check
.PHONY: check-route-eco
check-route-eco:
	mkdir -p $(ROUTE_CHECK)
	LEVEL=drx_top DEF=$(ECO_FINAL)/drx_top.def LEFS="$(TOP_LEFS)" SLOW_LIBS="$(TOP_SLOW_LIBS) $(LINE_SLOW)" \
	  FAST_LIBS="$(TOP_FAST_LIBS) $(LINE_FAST)" SLOW_SPEF=$(ECO_FINAL)/drx_top_slow.spef FAST_SPEF=$(ECO_FINAL)/drx_top_fast.spef \
	  SDC=$(TOP_SDC) CONFIG=flow/drx_top/config.mk PENDING=signoff/pending \
	  DRC_REPORT=$(ECO_RESULTS)/eco_check_drc.rpt ROUTE_LOG=$(ECO)/eco_finish.log \
	  OUT=$(ROUTE_CHECK)/drx_top_eco openroad -exit -no_init -threads $(THREADS) scripts/check_route.tcl \
	  2>&1 | tee $(ROUTE_CHECK)/drx_top_eco.log

# The derivation must stop on bad inputs
.PHONY: test-eco-derive
test-eco-derive: $(ECO_SYNTH)
	ECO_SYNTH=$(ECO_SYNTH) ROUTED=$(TOP_RESULTS)/6_final.v LIBERTY="$(ECO_LIBERTY)" bash tests/cases/eco_derive/run.sh

# Area table of release 1.3: the partition at placement and the ECO top
# routed, without its fill
.PHONY: area-eco
area-eco:
	LEFS="$(TOP_LEFS)" DEF=$(ECO)/final.def OUT=$(ECO)/area.def \
	  openroad -exit -no_init -threads $(THREADS) scripts/def_without_fill.tcl > $(ECO)/area_def.log 2>&1
	$(MAKE) area AREA_TOP_DEF=$(ECO)/area.def AREA_SUMMARIES=$(dir $(AREA_LINE_DEF))place_summary.txt \
	  AREA_OUT=$(or $(AREA_ECO_OUT),build/reports_eco/area.rst) AREA_RUN="$(AREA_RUN)"
