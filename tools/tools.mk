# Team tools

# Executables
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis: script, effort and threads
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= $(THREADS)

# Run the synthesis script on one level
#   $(1) top, $(2) output folder, $(3) SDC, $(4) sources, $(5) libraries,
#   $(6) LEFs, $(7) black boxes, $(8) Liberty models of the black boxes
define synth_run
$(SYNTH_EXE) $(SYNTH_SCRIPT) top $(1) out $(2) sdc $(3) sdc_dir /opt/signoff \
	sources "$(4)" libs "$(5)" lefs "$(6)" blackbox "$(7)" models "$(8)" \
	threads $(SYNTH_THREADS) 2>&1 | tee $(2)/synth.log; test $${PIPESTATUS[0]} -eq 0
endef

# Place and route: the stock flow runs the router's own binary
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Clock tree: the router's tree builder spends skew on timing unless it is
# bounded, so pass the level's skew limit with the level's cluster settings,
# and the level's leaf cell where it names one.
# The flow's make expands the names, from the level's config.mk.
PNR_FLOW_VARS += 'CTS_ARGS=-sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) -max_skew $$(CLOCK_SKEW_LIMIT) $$(if $$(CTS_LEAF_CELL),-sink_clustering_buffer $$(CTS_LEAF_CELL))'


# Run one Tcl script in the router: $(1) script, $(2) log
define pnr_run
$(PNR_EXE) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
endef

# Simulation: $(1) file list, $(2) top, $(3) seed, $(4) log
define sim_run
$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) 2>&1 | tee $(4); test $${PIPESTATUS[0]} -eq 0
endef

# Equivalence: $(1) job file, run from its own folder
define equiv_run
$(EQUIV_EXE) --config $(1)
endef

# Versions for the tools' README
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

# Repair calls of the ECO stage on the routed top
ECO_REPAIR_HOOK := tools/eco_repair.tcl
