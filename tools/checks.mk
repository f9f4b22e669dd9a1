# Reset, scan shift, equivalence and unit testbench checks

CHECKS := build/checks

.PHONY: check-x test-check-x check-scan test-check-scan check-equiv check-equiv-final test-check-equiv checks-synth \
        check-units test-check-units

# Synthesized netlists under check: the flow's unless named
CHECK_LINE_SYNTH ?= $(LINE_SYNTH)
CHECK_TOP_SYNTH  ?= $(TOP_SYNTH)

# Reset check of the RTL and the synthesized netlists in four states
X_ENV = LINE_SOURCES="$(LINE_RTL)" TOP_SOURCES="$(TOP_RTL)" \
        LINE_NETLIST=$(CHECK_LINE_SYNTH) TOP_NETLIST=$(CHECK_TOP_SYNTH) \
        SIMULATE=tools/simulate.sh SIM_EXE=$(SIM_EXE) THREADS=$(THREADS)

check-x: $(CHECK_LINE_SYNTH) $(CHECK_TOP_SYNTH)
	@$(X_ENV) bash tests/x/run.sh

test-check-x:
	@$(X_ENV) bash tests/x/fault.sh

# Scan shift through the placed netlists, as the flow left them
LINE_CHAINS := $(LINE)/orfs/reports/ihp-sg13g2/drx_line/base/scan_chains.txt
TOP_CHAINS  := $(TOP)/orfs/reports/ihp-sg13g2/drx_top/base/scan_chains.txt
SCAN_ENV = LINE_DEF=$(LINE_PLACED) TOP_DEF=$(TOP_PLACED) LINE_LEFS="$(LINE_LEFS)" TOP_LEFS="$(TOP_LEFS)" \
           LINE_CHAINS=$(LINE_CHAINS) TOP_CHAINS=$(TOP_CHAINS) SIMULATE=tools/simulate.sh \
           SIM_EXE=$(SIM_EXE) THREADS=$(THREADS)

check-scan:
	@$(SCAN_ENV) bash tests/scan/run.sh

test-check-scan:
	@$(SCAN_ENV) bash tests/scan/fault.sh

# Equivalence of the synthesized netlists with the RTL
EQUIV_ENV = LINE_TOP=drx_line LINE_NETLIST=$(CHECK_LINE_SYNTH) LINE_SOURCES="$(LINE_RTL)" \
            LINE_LIBS="$(LINE_SLOW_LIBS)" LINE_CLOCKS="core_clk lane_clk" \
            TOP_TOP=drx_top TOP_NETLIST=$(CHECK_TOP_SYNTH) TOP_SOURCES="$(TOP_RTL)" \
            TOP_LIBS="$(TOP_SLOW_LIBS)" TOP_BLACKBOX=drx_line \
            TOP_CLOCKS="core_clk lane0_clk lane1_clk lane2_clk lane3_clk reg_clk" \
            SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) THREADS=$(THREADS) EQUIVALENCE=tools/equiv.sh

check-equiv: $(CHECK_LINE_SYNTH) $(CHECK_TOP_SYNTH)
	@$(EQUIV_ENV) bash tools/equiv.sh line top

# Equivalence of the routed netlists, the last of the flow, with the RTL;
# their scan chains drive the scan outputs, which come off both sides
check-equiv-final: $(LINE)/final/drx_line.v $(TOP)/final/drx_top.v
	@$(EQUIV_ENV) LINE_NETLIST=$(LINE)/final/drx_line.v TOP_NETLIST=$(TOP)/final/drx_top.v \
	  REMOVE_PORTS=scan_out EQUIV_OUT=$(CHECKS)/equiv_final bash tools/equiv.sh line top

test-check-equiv: $(CHECK_LINE_SYNTH)
	@$(EQUIV_ENV) bash tests/equiv/fault.sh

# Unit testbenches of the control, FFT and tone units on the RTL
UNITS_ENV = SIMULATE=tools/simulate.sh SIM_EXE=$(SIM_EXE) THREADS=$(THREADS)

check-units:
	@$(UNITS_ENV) bash tests/units/run.sh

test-check-units:
	@$(UNITS_ENV) bash tests/cases/units/run.sh

# Synthesis of both levels into the checks' own folder, taken by
# CHECK_LINE_SYNTH=$(CHECKS)/synth/drx_line/synth.v CHECK_TOP_SYNTH=$(CHECKS)/synth/drx_top/synth.v
checks-synth: $(CHECKS)/synth/drx_line/synth.v $(CHECKS)/synth/drx_top/synth.v

$(CHECKS)/synth/drx_line/synth.v: $(call stamp,line-synth)
	mkdir -p $(@D)
	$(call synth_run,drx_line,$(@D),$(LINE_SDC),$(LINE_RTL),$(LINE_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(LINE_MACROS),$(SRAM)/lef/$(m).lef),,)

$(CHECKS)/synth/drx_top/synth.v: $(call stamp,top-synth) $(wildcard $(LINE_SLOW))
	mkdir -p $(@D)
	$(call synth_run,drx_top,$(@D),$(TOP_SDC),$(TOP_RTL),$(TOP_SLOW_LIBS),\
	  $(TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(wildcard $(LINE_LEF)),\
	  drx_line,$(wildcard $(LINE_SLOW)))
