# Release reports

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ifndef report_flat
include flow/reports.mk
endif

.PHONY: gray-signoff test-gray-signoff lane-offset test-lane-offset power test-power
gray-signoff test-gray-signoff lane-offset test-lane-offset power test-power: override THREADS := 2

# Sign-off's own extraction: its run folder of each level, the stem of
# each corner's SPEF there, and the routed netlists that the SPEFs annotate
SIGNOFF_LINE_OUT ?= build/signoff/drx_line
SIGNOFF_TOP_OUT  ?= build/signoff/drx_top
SIGNOFF_SPEF_slow := slow_1p08V_125C
SIGNOFF_SPEF_fast := fast_1p32V_m40C
SIGNOFF_SPEF_typ  := typ_1p20V_25C
GRAY_LINE_SPEF ?= $(SIGNOFF_LINE_OUT)/parasitics/CORNER.spef
GRAY_TOP_SPEF  ?= $(SIGNOFF_TOP_OUT)/parasitics/CORNER.spef
GRAY_CORNERS   ?= slow fast
GRAY_RECORD    := $(REPORTS)/gray_signoff.rst

# Gray buses on sign-off's extraction
# Each corner runs even when another fails, and the record is written from
# whatever tables exist, so a missing corner shows in it.
gray-signoff:
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/gray_signoff_*.txt $(GRAY_RECORD)
	@status=0; \
	$(foreach corner,$(GRAY_CORNERS),\
	  echo "gray-signoff: $(corner) on $(subst CORNER,$(SIGNOFF_SPEF_$(corner)),$(GRAY_LINE_SPEF)) and $(subst CORNER,$(SIGNOFF_SPEF_$(corner)),$(GRAY_TOP_SPEF))"; \
	  MODE=func CORNER=$(corner) LIBS="$(REPORT_LIBS_$(corner))" OUT=$(REPORTS) PENDING=$(REPORT_PENDING) \
	    LOG=$(REPORTS)/gray_signoff_$(corner).log GRAY_TABLE=gray_signoff \
	    TOP_NETLIST=$(TOP_FINAL_NETLIST) LINE_NETLIST=$(LINE_FINAL_NETLIST) \
	    TOP_SPEF=$(subst CORNER,$(SIGNOFF_SPEF_$(corner)),$(GRAY_TOP_SPEF)) \
	    LINE_SPEF=$(subst CORNER,$(SIGNOFF_SPEF_$(corner)),$(GRAY_LINE_SPEF)) \
	    $(call pnr_run,scripts/report_gray.tcl,$(REPORTS)/gray_signoff_$(corner).log) > /dev/null || status=1; \
	  grep -E '^report_gray: (FAIL|ERROR|every|[0-9]+ crossings)' $(REPORTS)/gray_signoff_$(corner).log;) \
	$(call gray_record,$(GRAY_RECORD)) \
	exit $$status

# Write the record of the Gray tables
#   $(1) record
define gray_record
{ echo "Gray buses on sign-off's extraction"; \
  echo "==================================="; \
  echo; \
  echo "Each delay runs from the clock pin of the launch flop to the D pin of the"; \
  echo "first synchronizer stage, in the flat design of both routed levels. A bit"; \
  echo "must arrive within 6 ns, and the bits of one pointer within 1.0 ns of"; \
  echo "each other."; \
  echo; \
  echo "======  ================================================================"; \
  echo "Corner  Parasitics"; \
  echo "======  ================================================================"; \
  $(foreach corner,$(GRAY_CORNERS),\
    for spef in $(subst CORNER,$(SIGNOFF_SPEF_$(corner)),$(GRAY_LINE_SPEF) $(GRAY_TOP_SPEF)); do \
      stamp=$$(grep -m1 '^\*DATE' $$spef 2>/dev/null | cut -d'"' -f2); \
      printf '%-6s  %s\n' $(corner) "$$spef ($${stamp:-missing})"; \
    done;) \
  echo "======  ================================================================"; \
  echo; \
  echo "=================  ======  ===============================  =======  =======  =========="; \
  echo "Bus                Corner  Delay of each bit (ns)           Worst    Spread   Verdict"; \
  echo "=================  ======  ===============================  =======  =======  =========="; \
  for corner in $(GRAY_CORNERS); do \
    table=$(REPORTS)/gray_signoff_$$corner.txt; \
    if [[ -s $$table ]]; then \
      tail -n +2 $$table | awk '{ bus = substr($$0, 1, 20); delays = substr($$0, 28, 36); worst = substr($$0, 65, 7); \
        spread = substr($$0, 73, 7); verdict = substr($$0, 82); \
        gsub(/^ +| +$$/, "", bus); gsub(/^ +| +$$/, "", delays); gsub(/ /, "", worst); gsub(/ /, "", spread); \
        printf "%-17s  %-6s  %-31s  %-7s  %-7s  %s\n", bus, "'$$corner'", delays, worst, spread, verdict }'; \
    else \
      printf '%-17s  %-6s  %-31s  %-7s  %-7s  %s\n' "(no table)" $$corner "see gray_signoff_$$corner.log" - - ERROR; \
    fi; \
  done; \
  echo "=================  ======  ===============================  =======  =======  =========="; \
} > $(1); \
echo "gray-signoff: wrote $(1)";
endef

# The report must fail on a missing SPEF and on a bus without a path
GRAY_CASES ?= build/reports_cases/gray_signoff
test-gray-signoff:
	SIGNOFF_LINE_OUT=$(SIGNOFF_LINE_OUT) SIGNOFF_TOP_OUT=$(SIGNOFF_TOP_OUT) LINE_FINAL_NETLIST=$(LINE_FINAL_NETLIST) \
	  GRAY_CASES=$(GRAY_CASES) bash tests/cases/gray_signoff/run.sh

# Lane-offset runs of the partition bench: +200 and -200 ppm, each with its
# own lane phase and samples, selected by their run names
LANE_OFFSET_RUNS  ?= lane_plus lane_minus
LANE_OFFSET_LIST  ?= tb/drx_line_tb.f
LANE_OFFSET_LIMIT ?= 50000
LANE_OFFSET_OUT   ?= build/sim/lane_offset
LANE_OFFSET_SIM   ?= simulator

# Run each lane-offset run alone, in the simulator or in Verilator
# A run passes on its own pass line and the bench's verdict, below the cycle
# limit. The bench's watchdog already ends these runs at 50,000 cycles, and
# the limit is checked here too, so that a tighter one can be set.
lane-offset:
	@mkdir -p $(LANE_OFFSET_OUT)
	@if [[ $(LANE_OFFSET_SIM) == verilator ]]; then \
	  echo "lane-offset: building the partition bench in Verilator"; \
	  verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module drx_line_tb -f $(LANE_OFFSET_LIST) \
	    --Mdir $(LANE_OFFSET_OUT)/obj -o drx_line_tb > $(LANE_OFFSET_OUT)/build.log 2>&1 \
	    || { tail -n 20 $(LANE_OFFSET_OUT)/build.log; echo "lane-offset: FAIL, the bench does not build"; exit 1; }; \
	elif [[ $(LANE_OFFSET_SIM) != simulator ]]; then \
	  echo "lane-offset: LANE_OFFSET_SIM is $(LANE_OFFSET_SIM), neither simulator nor verilator"; exit 1; \
	fi; \
	status=0; \
	for run in $(LANE_OFFSET_RUNS); do \
	  log=$(LANE_OFFSET_OUT)/$$run.log; \
	  echo "lane-offset: $$run"; \
	  if [[ $(LANE_OFFSET_SIM) == verilator ]]; then \
	    $(LANE_OFFSET_OUT)/obj/drx_line_tb +run=$$run > $$log 2>&1; \
	  else \
	    printf -- '-f %s\n+run=%s\n' $(LANE_OFFSET_LIST) $$run > $(LANE_OFFSET_OUT)/$$run.f; \
	    THREADS=$(THREADS) SIM_EXE=$(SIM_EXE) tools/simulate.sh rtl $(LANE_OFFSET_OUT)/$$run.f drx_line_tb > $$log 2>&1; \
	  fi; \
	  code=$$?; \
	  grep -E "$$run: (MISMATCH|no sample slip|SLIPS|symbol [0-9]|aligned|finished)" $$log | sed 's/^\[[0-9]*\] //' | head -n 12; \
	  cycles=$$(sed -n "s/.*$$run: finished at cycle \([0-9]*\) .*/\1/p" $$log | tail -n 1); \
	  if [[ $$code != 0 ]] || ! grep -qx "$$run: pass" $$log || ! grep -qx "BENCH PASS" $$log; then \
	    echo "lane-offset: $$run FAIL after $${cycles:-an unknown number of} core cycles (see $$log)"; status=1; \
	  elif [[ -z $$cycles || $$cycles -ge $(LANE_OFFSET_LIMIT) ]]; then \
	    echo "lane-offset: $$run FAIL, $${cycles:-no} core cycles against a limit of $(LANE_OFFSET_LIMIT)"; status=1; \
	  else \
	    echo "lane-offset: $$run pass in $$cycles core cycles, under $(LANE_OFFSET_LIMIT)"; \
	  fi; \
	done; \
	exit $$status

# The target must fail on a partition that loses its buffer margin and on a
# cycle limit below the runs' length
LANE_OFFSET_CASES ?= build/sim/lane_offset_cases
test-lane-offset:
	LANE_OFFSET_CASES=$(LANE_OFFSET_CASES) bash tests/cases/lane_offset/run.sh

# Power of both levels on the top bench's workload run
POWER_BENCH_LIST ?= tb/drx_top_tb.f
POWER_RUN        ?= workload
POWER_OUT        ?= $(REPORTS)/power
POWER_CORNERS    ?= typ slow
POWER_LINE_SPEF  ?= $(GRAY_LINE_SPEF)
POWER_TOP_SPEF   ?= $(GRAY_TOP_SPEF)
REPORT_LIBS_typ := $(REPORT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(REPORT_SRAMS),$(REPORT_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_CELL_MODELS := $(REPORT_KIT)/sg13g2_stdcell/verilog

# Write the netlist bench and the dump of one symbol period
# The bench's list loses its RTL modules, keeps the packages, and gains the
# cell models and both routed netlists. The dump runs from strobe 2 to
# strobe 3, while symbol 1 passes the FFT and the tone stage, and holds the
# nets of the top and of each partition, not the insides of the cell models.
define power_bench
awk '!/^rtl\// || /_pkg\.sv$$/' $(POWER_BENCH_LIST) > $(POWER_OUT)/netlist.f; \
printf '%s\n' $(POWER_CELL_MODELS)/sg13g2_udp.v '-v $(POWER_CELL_MODELS)/sg13g2_stdcell.v' >> $(POWER_OUT)/netlist.f; \
printf '%s\n' $(LINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(POWER_OUT)/window.sv +run=$(POWER_RUN) >> $(POWER_OUT)/netlist.f; \
{ echo '`timescale 1ns / 1ps'; \
  echo 'module drx_power_window;'; \
  echo '  initial begin'; \
  echo '    repeat (3) @(posedge drx_top_tb.sym_strobe);'; \
  echo '    $$display("window: opens at %0t", $$time);'; \
  echo '    $$dumpfile("$(POWER_OUT)/window.vcd");'; \
  echo '    $$dumpvars(1, drx_top_tb.dut);'; \
  echo '    $$dumpvars(1, drx_top_tb.dut.u_line0, drx_top_tb.dut.u_line1, drx_top_tb.dut.u_line2, drx_top_tb.dut.u_line3);'; \
  echo '    @(posedge drx_top_tb.sym_strobe);'; \
  echo '    $$dumpoff;'; \
  echo '    $$display("window: closes at %0t", $$time);'; \
  echo '  end'; \
  echo 'endmodule'; \
  echo 'bind drx_top_tb drx_power_window u_window ();'; \
} > $(POWER_OUT)/window.sv;
endef

# Run the workload on the routed netlists, then report each corner on
# sign-off's extraction
power:
	@mkdir -p $(POWER_OUT) && rm -f $(POWER_OUT)/power_*.txt $(POWER_OUT)/window.vcd
	@for file in $(LINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(POWER_BENCH_LIST); do \
	  [[ -s $$file ]] || { echo "power: ERROR missing input $$file"; exit 1; }; done; \
	$(power_bench) \
	echo "power: running $(POWER_RUN) on the routed netlists"; \
	THREADS=$(THREADS) SIM_EXE=$(SIM_EXE) tools/simulate.sh netlist $(POWER_OUT)/netlist.f drx_top_tb \
	  > $(POWER_OUT)/$(POWER_RUN).log 2>&1; \
	grep -E '^window:|^BENCH|errors$$' $(POWER_OUT)/$(POWER_RUN).log; \
	grep -qx 'BENCH PASS' $(POWER_OUT)/$(POWER_RUN).log || { echo "power: FAIL, the $(POWER_RUN) run fails"; exit 1; }; \
	begin=$$(sed -n 's/^window: opens at \([0-9]*\)$$/\1/p' $(POWER_OUT)/$(POWER_RUN).log); \
	end=$$(sed -n 's/^window: closes at \([0-9]*\)$$/\1/p' $(POWER_OUT)/$(POWER_RUN).log); \
	[[ -n $$begin && -n $$end ]] || { echo "power: FAIL, the dump window did not close"; exit 1; }; \
	status=0; \
	$(foreach corner,$(POWER_CORNERS),\
	  echo "power: $(corner)"; \
	  CORNER=$(corner) LIBS="$(REPORT_LIBS_$(corner))" OUT=$(POWER_OUT) PENDING=$(REPORT_PENDING) \
	    LOG=$(POWER_OUT)/power_$(corner).log VCD=$(POWER_OUT)/window.vcd VCD_SCOPE=drx_top_tb/dut \
	    VCD_BEGIN=$$begin VCD_END=$$end TOP_NETLIST=$(TOP_FINAL_NETLIST) LINE_NETLIST=$(LINE_FINAL_NETLIST) \
	    TOP_SPEF=$(subst CORNER,$(SIGNOFF_SPEF_$(corner)),$(POWER_TOP_SPEF)) \
	    LINE_SPEF=$(subst CORNER,$(SIGNOFF_SPEF_$(corner)),$(POWER_LINE_SPEF)) \
	    $(call pnr_run,scripts/report_power.tcl,$(POWER_OUT)/power_$(corner).log) > /dev/null || status=1; \
	  grep -E '^report_power: (ERROR|the dump)' $(POWER_OUT)/power_$(corner).log;) \
	$(call report_table,$(POWER_OUT)/power.txt,level            corner   internal  switching    leakage      total  (mW),\
	  $(foreach corner,$(POWER_CORNERS),$(POWER_OUT)/power_$(corner).txt)) \
	exit $$status

# The power report must refuse a dump that covers almost no pin: this one
# holds the core clock alone
POWER_CASES ?= build/reports_cases/power
test-power:
	@mkdir -p $(POWER_CASES)
	@printf '%s\n' '$$timescale 1 ps $$end' '$$scope module drx_top_tb $$end' '$$scope module dut $$end' \
	  '$$var wire 1 ! core_clk $$end' '$$upscope $$end' '$$upscope $$end' '$$enddefinitions $$end' \
	  '#0' '$$dumpvars' '0!' '$$end' '#4000' '1!' '#8000' '0!' > $(POWER_CASES)/clock_only.vcd
	@echo "case clock_only: report_power on a dump of core_clk alone"
	@CORNER=slow LIBS="$(REPORT_LIBS_slow)" OUT=$(POWER_CASES) PENDING=$(REPORT_PENDING) \
	  LOG=$(POWER_CASES)/clock_only.log VCD=$(POWER_CASES)/clock_only.vcd VCD_SCOPE=drx_top_tb/dut \
	  VCD_BEGIN=0 VCD_END=8000 TOP_NETLIST=$(TOP_FINAL_NETLIST) LINE_NETLIST=$(LINE_FINAL_NETLIST) \
	  TOP_SPEF=$(subst CORNER,$(SIGNOFF_SPEF_slow),$(POWER_TOP_SPEF)) \
	  LINE_SPEF=$(subst CORNER,$(SIGNOFF_SPEF_slow),$(POWER_LINE_SPEF)) \
	  $(call pnr_run,scripts/report_power.tcl,$(POWER_CASES)/clock_only.log) > /dev/null; \
	status=$$?; \
	if [[ $$status != 0 ]] && grep -Eq 'ERROR the dump gives only [0-9.]+% of [0-9]+ pins' $(POWER_CASES)/clock_only.log; then \
	  grep -m1 'ERROR' $(POWER_CASES)/clock_only.log; echo "case clock_only: fail as expected"; echo "1 passed, 0 failed"; \
	else \
	  echo "case clock_only: expected a refusal of the dump, exit $$status (see $(POWER_CASES)/clock_only.log)"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi
