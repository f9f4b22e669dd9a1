# Release 1.4: the register port's reset and the scheduler's first symbol,
# an ECO on the routed top of release 1.3

ECO2         := build/drx_top_eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := eco/rtl.patch eco/rtl2.patch eco/tb.patch eco/tb2.patch
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_SYNTH   := $(ECO2)/synth.v

.PHONY: eco2-sources eco2-synth eco2-sim eco2-route eco2-finish eco2-final

# Patched copy of the RTL and the benches: the patches of 1.3, then those of 1.4
STAMP_eco2-sources = $(ECO2_PATCHES) $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.f))
eco2-sources: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched: $(call stamp,eco2-sources)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  [[ -s $$patch ]] || { echo "eco2-sources: missing $$patch"; exit 1; }; \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's#^rtl/#$(ECO2_SRC)/rtl/#' -e 's#^tb/drx_top_tb#$(ECO2_SRC)/tb/drx_top_tb#' \
	  tb/drx_top_tb.f > $(ECO2_SRC)/drx_top_tb.f
	touch $@

# Synthesis of the patched copy, as the top is synthesized. It follows the
# RTL patches' content alone, so a bench change does not lay the top out again.
STAMP_eco2-synth = eco/rtl.patch eco/rtl2.patch $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(call stamp,eco2-synth) $(LINE_SLOW) $(LINE_LEF) | $(ECO2_SRC)/patched
	mkdir -p $(ECO2)
	$(call synth_run,drx_top,$(ECO2),$(TOP_SDC),$(ECO2_RTL),$(TOP_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(LINE_LEF),\
	  drx_line,$(LINE_SLOW))

# Patched top bench, one run: RUN names the bench's test
eco2-sim: $(ECO2_SRC)/patched
	mkdir -p $(ECO2)/sim
	$(call sim_run,$(ECO2_SRC)/drx_top_tb.f +run=$(RUN),drx_top_tb,$(SEED),$(ECO2)/sim/$(RUN).log)
	grep -q '^BENCH PASS' $(ECO2)/sim/$(RUN).log

# Patch of the routed 1.3 top, derived from the patched synthesis
ECO2_RESULTS := $(abspath build/drx_top/orfs/results/ihp-sg13g2/drx_top/eco2)
ECO2_PATCH   := $(ECO2)/patch.tcl
ECO2_SCOPE   := u_reg_port. u_scheduler.
ECO2_REASON  := the gates and repair buffers of the scheduler's old slot-decision cones, which the patched synthesis's cones replace, are left without loads and swept
ECO2_DERIVE   = python3 scripts/eco_derive.py --synth $(ECO2_SYNTH) --routed $(ECO_RESULTS)/6_final.v \
                --scope $(ECO2_SCOPE) --prefix eco2 --liberty $(ECO_LIBERTY) --except-reason "$(ECO2_REASON)"

STAMP_eco2-patch = scripts/eco_derive.py signoff/drx_top_eco2_except.toml
$(ECO2_PATCH): $(ECO2_SYNTH) $(ECO_FINAL)/drx_top_fast.spef $(call stamp,eco2-patch)
	$(ECO2_DERIVE) --out $@.new --except-out $(ECO2)/frozen_except.toml
	@cmp -s $(ECO2)/frozen_except.toml signoff/drx_top_eco2_except.toml || \
	  { echo "eco2: the swept cells differ from signoff/drx_top_eco2_except.toml; make eco2-except writes it"; exit 1; }
	mv $@.new $@

# Write the committed list of swept cells from a new patch
.PHONY: eco2-except
eco2-except: $(ECO2_SYNTH) $(ECO_FINAL)/drx_top_fast.spef
	$(ECO2_DERIVE) --out $(ECO2_PATCH).new --except-out signoff/drx_top_eco2_except.toml

# ECO stage on the routed 1.3 top: edits, placement of the new cells, routing
ECO2_SDC := $(TOP_SDC) constraints/drx_top_eco2.sdc
ECO2_ENV = OUT_DIR=$(ECO2_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(abspath $(ECO2)/drx_top.sdc) \
           SLOW_LIBS="$(TOP_SLOW_LIBS) $(LINE_SLOW)" FAST_LIBS="$(TOP_FAST_LIBS) $(LINE_FAST)" \
           FASTROUTE_TCL=$(abspath flow/scripts/fastroute.tcl) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
           SCAN_ENABLE=scan_en ECO_SCAN_CLOCK=core_clk ECO_BUFFER_CELL=sg13g2_buf_2 ECO_PLACE_DENSITY=0.6 \
           ECO_HOME=u_scheduler ECO_PREFIX=eco2
eco2-route: $(ECO2_RESULTS)/eco_1_route.odb

# The top's constraints with those of release 1.4, as one file for the
# stages, and the 1.3 top's final constraints with them for the final report
STAMP_eco2-sdc = $(ECO2_SDC)
$(ECO2)/drx_top.sdc: $(call stamp,eco2-sdc)
	mkdir -p $(ECO2)
	cat $(ECO2_SDC) > $@

$(ECO2)/base.sdc: $(ECO2)/drx_top.sdc $(ECO_FINAL)/drx_top_fast.spef
	cat $(ECO_RESULTS)/6_final.sdc constraints/drx_top_eco2.sdc > $@

$(ECO2_RESULTS)/eco_1_route.odb: $(ECO2_PATCH) $(ECO2)/drx_top.sdc $(call stamp,eco-route)
	mkdir -p $(ECO2_RESULTS)
	$(ECO2_ENV) BASE_ODB=$(ECO_RESULTS)/6_final.odb PATCH=$(abspath $(ECO2_PATCH)) CHAINS_IN=$(abspath $(ECO)/scan_chains.txt) \
	  $(call pnr_run,flow/eco/eco_top.tcl,$(ECO2)/eco_route.log)

# Repair, antennas and fill. The 1.3 top's paths stand at +0.125 ns or more
# at this stage, so a margin of 0.1 ns keeps the repair on the paths that the
# change makes; 0.3 ns, as in 1.3, sent it onto 35 start drivers that the
# change does not touch.
ECO2_SETUP_MARGIN := 0.1
eco2-finish: $(ECO2_RESULTS)/6_1_fill.odb

STAMP_VALUES_eco2-finish = setup_margin=$(ECO2_SETUP_MARGIN)
STAMP_eco2-finish = flow/eco/eco_finish.tcl $(ECO_REPAIR_HOOK)
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/eco_1_route.odb $(ECO2)/base.sdc $(call stamp,eco2-finish)
	$(ECO2_ENV) BASE_SDC=$(abspath $(ECO2)/base.sdc) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SLOW_CAP_SCALE=$(SLOW_CAP_SCALE) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_REPAIR_HOOK=$(abspath $(ECO_REPAIR_HOOK)) ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=0.1 ECO_AREA_PER_PERIOD=30 ECO_BUFFER_LOAD=0.08 ECO_BUFFER_DELAY=0.25 ECO_DRIVE_CELL=sg13g2_buf_4 \
	  ECO_CLOCK_LEAF_CELLS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
	  $(call pnr_run,flow/eco/eco_finish.tcl,$(ECO2)/eco_finish.log)

# The flow's final report and GDS merge, as a variant of the top
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/drx_top/config.mk) WORK_HOME=$(abspath build/drx_top/orfs) FLOW_VARIANT=eco2 \
	  $(PNR_FLOW_VARS) do-6_report do-gds
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc

# Final views, each corner in a session of its own
ECO2_FINAL := $(ECO2)/final
eco2-final: $(ECO2_FINAL)/drx_top_fast.spef

$(ECO2_FINAL)/drx_top_fast.spef: $(ECO2_RESULTS)/6_final.gds $(call stamp,final)
	mkdir -p $(ECO2_FINAL)
	for corner in slow fast; do \
	  libs="$(TOP_SLOW_LIBS) $(LINE_SLOW)"; scale=$(SLOW_CAP_SCALE); \
	  [[ $$corner == fast ]] && libs="$(TOP_FAST_LIBS) $(LINE_FAST)" && scale=1.0; \
	  LEVEL=drx_top OUT=$(abspath $(ECO2_FINAL)) RESULTS=$(ECO2_RESULTS) CORNER=$$corner CORNER_LIBS="$$libs" \
	    CAP_SCALE=$$scale PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,flow/scripts/final_views.tcl,$(ECO2_FINAL)/$$corner.log) || exit 1; \
	done
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2)/final.gds
	cp $(ECO2_FINAL)/drx_top.def $(ECO2)/final.def
	cp $(ECO2_RESULTS)/scan_chains.txt $(ECO2)/scan_chains.txt

# Own checks of the 1.4 top: reports, floorplan, reset, scan and equivalence
.PHONY: reports-eco2 check-floorplan-eco2 check-x-eco2 check-scan-eco2 check-equiv-eco2 check-equiv-final-eco2
ECO2_REPORTS := build/reports_eco2
reports-eco2: $(ECO2_FINAL)/drx_top_fast.spef
	TOP_SDC_FUNC_EXTRA=constraints/drx_top_eco2.sdc \
	  $(MAKE) reports REPORT_TOP_VIEWS=$(ECO2_FINAL) REPORTS=$(ECO2_REPORTS) REPORT_LEVELS=drx_top

check-floorplan-eco2: $(ECO2_FINAL)/drx_top_fast.spef
	LEVEL=drx_top DEF=$(ECO2)/final.def LEFS="$(TOP_LEFS)" CONFIG=flow/drx_top/config.mk \
	  LIMITS=signoff/drx_top.limits.toml PENDING=signoff/pending \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-x-eco2: $(ECO2_SYNTH) $(CHECK_LINE_SYNTH)
	@$(X_ENV) TOP_SOURCES="$(ECO2_RTL)" TOP_NETLIST=$(ECO2_SYNTH) X_OUT=$(CHECKS)/x_eco2 bash tests/x/run.sh

check-scan-eco2: $(ECO2_FINAL)/drx_top_fast.spef
	@$(SCAN_ENV) TOP_DEF=$(ECO2)/final.def TOP_CHAINS=$(ECO2)/scan_chains.txt TOP_NETLIST=$(ECO2_FINAL)/drx_top.v \
	  SCAN_OUT=$(CHECKS)/scan_eco2 bash tests/scan/run.sh top

# Equivalence with the patched RTL, never with the frozen one
check-equiv-eco2: $(ECO2_SYNTH)
	@$(EQUIV_ENV) TOP_NETLIST=$(ECO2_SYNTH) TOP_SOURCES="$(ECO2_RTL)" EQUIV_OUT=$(CHECKS)/equiv_eco2 bash tools/equiv.sh top

check-equiv-final-eco2: $(ECO2_FINAL)/drx_top_fast.spef
	@$(EQUIV_ENV) TOP_NETLIST=$(ECO2_FINAL)/drx_top.v TOP_SOURCES="$(ECO2_RTL)" \
	  REMOVE_PORTS=scan_out EQUIV_OUT=$(CHECKS)/equiv_final_eco2 bash tools/equiv.sh top

# Routed-layout check, on the router's last check
.PHONY: check-route-eco2
check-route-eco2:
	mkdir -p $(ROUTE_CHECK)
	LEVEL=drx_top DEF=$(ECO2_FINAL)/drx_top.def LEFS="$(TOP_LEFS)" SLOW_LIBS="$(TOP_SLOW_LIBS) $(LINE_SLOW)" \
	  FAST_LIBS="$(TOP_FAST_LIBS) $(LINE_FAST)" SLOW_SPEF=$(ECO2_FINAL)/drx_top_slow.spef FAST_SPEF=$(ECO2_FINAL)/drx_top_fast.spef \
	  SDC=$(ECO2)/drx_top.sdc CONFIG=flow/drx_top/config.mk PENDING=signoff/pending \
	  DRC_REPORT=$(ECO2_RESULTS)/eco_check_drc.rpt ROUTE_LOG=$(ECO2)/eco_finish.log \
	  OUT=$(ROUTE_CHECK)/drx_top_eco2 openroad -exit -no_init -threads $(THREADS) scripts/check_route.tcl \
	  2>&1 | tee $(ROUTE_CHECK)/drx_top_eco2.log

# Area table of release 1.4: the partition at placement and the top routed,
# without its fill
.PHONY: area-eco2
area-eco2:
	LEFS="$(TOP_LEFS)" DEF=$(ECO2)/final.def OUT=$(ECO2)/area.def \
	  openroad -exit -no_init -threads $(THREADS) scripts/def_without_fill.tcl > $(ECO2)/area_def.log 2>&1
	$(MAKE) area AREA_TOP_DEF=$(ECO2)/area.def AREA_SUMMARIES=$(dir $(AREA_LINE_DEF))place_summary.txt \
	  AREA_OUT=$(or $(AREA_ECO2_OUT),build/reports_eco2/area.rst) AREA_RUN="$(AREA_RUN)"

