# Release 1.3: the high-water registers, an ECO on the routed top of 1.2

ECO         := build/drx_top_eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH   := $(ECO)/synth.v

.PHONY: eco-sources eco-synth eco-sim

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
