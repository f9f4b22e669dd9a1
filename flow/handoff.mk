# Hand-off views of both levels

HANDOFF      := $(or $(HANDOFF),build/handoff)
HANDOFF_WORK := $(HANDOFF)/work
LINE_RUN ?=
TOP_RUN  ?=

# Views that the flow leaves in the build folders
LINE_RESULTS := $(call ORFS_RESULTS,drx_line)
TOP_RESULTS  := $(call ORFS_RESULTS,drx_top)

# The released top is the ECO top of release 1.4; the 1.3 top is handed off
# with HANDOFF_TOP=build/drx_top_eco HANDOFF_TOP_RESULTS=$(ECO_RESULTS), and
# the 1.2 top with HANDOFF_TOP=build/drx_top HANDOFF_TOP_RESULTS=$(TOP_RESULTS)
HANDOFF_TOP         ?= build/drx_top_eco2
HANDOFF_TOP_FINAL   ?= $(HANDOFF_TOP)/final
HANDOFF_TOP_RESULTS ?= $(abspath build/drx_top/orfs/results/ihp-sg13g2/drx_top/eco2)
HANDOFF_FINAL_drx_line = $(LINE_FINAL)
HANDOFF_FINAL_drx_top  = $(HANDOFF_TOP_FINAL)
HANDOFF_LINE_INPUTS := $(LINE)/final.gds $(LINE_FINAL)/drx_line.def $(LINE_FINAL)/drx_line_slow.spef \
  $(LINE_FINAL)/drx_line_fast.spef $(LINE_RESULTS)/6_final.odb $(LINE_LEF) $(LINE_SLOW) $(LINE_FAST) $(LINE_TYP)
HANDOFF_TOP_INPUTS := $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP_FINAL)/drx_top.def $(HANDOFF_TOP_FINAL)/drx_top_slow.spef \
  $(HANDOFF_TOP_FINAL)/drx_top_fast.spef $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.sdc $(LINE)/final.gds \
  $(LINE_LEF) $(LINE_SLOW) $(LINE_FAST) $(LINE_TYP)
HANDOFF_TOP_TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(TOP_MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)

.PHONY: handoff handoff-line handoff-top pins test-handoff

# Stop on a missing input, naming it, so that no flow target starts
define handoff_inputs
for file in $(1); do \
  [[ -s $$file ]] || { echo "handoff: missing $$file; build it with the flow first"; exit 1; }; \
done
endef

# Run a script in the router, printing its own lines: $(1) script, $(2) log
define handoff_pnr
$(call pnr_run,$(1),$(2)) > /dev/null || { tail -n 20 $(2); exit 1; }; \
grep -h '^handoff_[a-z]*:' $(2)
endef

# Write and compare the stand-alone SDC of each sign-off mode
# These run in openroad on the DEF, as sign-off reads its SDC, because the
# procs that pick the reference pins take another branch in the router.
#   $(1) level, $(2) LEFs, $(3) slow libraries, $(4) fast libraries
define handoff_sdc
@python3 scripts/handoff_modes.py signoff/$(1).toml > $(HANDOFF_WORK)/$(1)_modes.txt
@while IFS='|' read -r mode sdc vars; do \
  for role in write compare; do \
    echo "handoff: $(1) $$mode SDC, $$role"; \
    LEVEL=$(1) MODE=$$mode ROLE=$$role SDC="$$sdc" VARS="$$vars" CORNERS="slow fast" \
      OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc AS_READ=$(HANDOFF_WORK)/$(1)_$$mode.as_read.sdc \
      LEFS="$(2)" LIBS_slow="$(3)" LIBS_fast="$(4)" DEF=$(HANDOFF_FINAL_$(1))/$(1).def \
      SPEF_slow=$(HANDOFF_FINAL_$(1))/$(1)_slow.spef SPEF_fast=$(HANDOFF_FINAL_$(1))/$(1)_fast.spef \
      openroad -exit -no_init -threads $(THREADS) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$${mode}_$$role.log 2>&1 \
      || { tail -n 20 $(HANDOFF_WORK)/$(1)_$${mode}_$$role.log; exit 1; }; \
    grep '^handoff_sdc:' $(HANDOFF_WORK)/$(1)_$${mode}_$$role.log; \
  done; \
done < $(HANDOFF_WORK)/$(1)_modes.txt
endef

# Check both netlists against the placed components: $(1) level, $(2) LEFs
define handoff_netlists
python3 scripts/handoff_netlists.py --def $(HANDOFF_FINAL_$(1))/$(1).def $(foreach lef,$(2),--lef $(lef)) \
  --physical $(HANDOFF)/$(1)/$(1)_physical.v --logic $(HANDOFF)/$(1)/$(1).v
endef

# Partition views
handoff-line:
	@$(call handoff_inputs,$(HANDOFF_LINE_INPUTS))
	rm -rf $(HANDOFF)/drx_line && mkdir -p $(HANDOFF)/drx_line $(HANDOFF_WORK)
	python3 scripts/handoff_gds.py --gds $(LINE)/final.gds --def $(LINE_FINAL)/drx_line.def --top drx_line \
	  $(foreach m,$(LINE_MACROS),--merge $(SRAM)/gds/$(m).gds --match $(SRAM)/gds/$(m).gds) \
	  --out $(HANDOFF)/drx_line/drx_line.gds
	cp $(LINE_LEF) $(LINE_SLOW) $(LINE_FAST) $(LINE_TYP) $(HANDOFF)/drx_line/
	cp $(LINE_FINAL)/drx_line.def $(LINE_FINAL)/drx_line_slow.spef $(LINE_FINAL)/drx_line_fast.spef $(HANDOFF)/drx_line/
	LEVEL=drx_line CORNER=slow CORNER_LIBS="$(LINE_SLOW_LIBS)" RESULTS=$(LINE_RESULTS) OUT=$(abspath $(HANDOFF)/drx_line) \
	  NETLISTS=1 $(call handoff_pnr,scripts/handoff_views.tcl,$(HANDOFF_WORK)/drx_line_views.log)
	$(call handoff_netlists,drx_line,$(LINE_LEFS))
	$(call handoff_sdc,drx_line,$(LINE_LEFS),$(LINE_SLOW_LIBS),$(LINE_FAST_LIBS))

# Top views, with its abstract and timing views written as the partition's
# are. The typical view is timed on the slow corner's wires, as the
# partition's is, since the flow extracts only slow and fast.
handoff-top:
	@$(call handoff_inputs,$(HANDOFF_TOP_INPUTS))
	rm -rf $(HANDOFF)/drx_top && mkdir -p $(HANDOFF)/drx_top $(HANDOFF_WORK)
	python3 scripts/handoff_gds.py --gds $(HANDOFF_TOP)/final.gds --def $(HANDOFF_TOP_FINAL)/drx_top.def --top drx_top \
	  $(foreach gds,$(foreach m,$(TOP_MACROS),$(SRAM)/gds/$(m).gds) $(LINE)/final.gds,--merge $(gds) --match $(gds)) \
	  --out $(HANDOFF)/drx_top/drx_top.gds
	cp $(HANDOFF_TOP_FINAL)/drx_top.def $(HANDOFF_TOP_FINAL)/drx_top_slow.spef $(HANDOFF_TOP_FINAL)/drx_top_fast.spef $(HANDOFF)/drx_top/
	for corner in slow fast typ; do \
	  case $$corner in \
	    slow) libs="$(TOP_SLOW_LIBS) $(LINE_SLOW)"; spef=slow; views="NETLISTS=1 ABSTRACT=1";; \
	    fast) libs="$(TOP_FAST_LIBS) $(LINE_FAST)"; spef=fast; views="";; \
	    typ)  libs="$(HANDOFF_TOP_TYP_LIBS) $(LINE_TYP)"; spef=slow; views="";; \
	  esac; \
	  echo "handoff: drx_top $$corner views"; \
	  env $$views LEVEL=drx_top CORNER=$$corner CORNER_LIBS="$$libs" RESULTS=$(HANDOFF_TOP_RESULTS) \
	    OUT=$(abspath $(HANDOFF)/drx_top) WORK=$(abspath $(HANDOFF_WORK)) SPEF=$(abspath $(HANDOFF_TOP_FINAL))/drx_top_$$spef.spef \
	    $(call handoff_pnr,scripts/handoff_views.tcl,$(HANDOFF_WORK)/drx_top_$${corner}_views.log) || exit 1; \
	done
	$(call handoff_netlists,drx_top,$(TOP_LEFS))
	$(call handoff_sdc,drx_top,$(TOP_LEFS),$(TOP_SLOW_LIBS) $(LINE_SLOW),$(TOP_FAST_LIBS) $(LINE_FAST))

# Both levels and their manifest
handoff: handoff-line handoff-top
	python3 scripts/handoff_manifest.py --root $(HANDOFF) \
	  --level drx_line "$(LINE_RUN)" $(LINE_RESULTS)/6_final.odb --level drx_top "$(TOP_RUN)" $(HANDOFF_TOP_RESULTS)/6_final.odb
	@echo "handoff: views and manifest in $(HANDOFF)"

# Pin order of both levels, from the routed layouts and the hand-off SDC
PIN_MODES := func shift
pins:
	@$(call handoff_inputs,$(LINE_FINAL)/drx_line.def $(HANDOFF_TOP_FINAL)/drx_top.def $(LINE_LEF) \
	  $(foreach level,drx_line drx_top,$(foreach mode,$(PIN_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)))
	LEVELS="drx_top drx_line" MODES="$(PIN_MODES)" OUT=doc/pins.rst \
	  DEF_drx_top=$(HANDOFF_TOP_FINAL)/drx_top.def LEFS_drx_top="$(TOP_LEFS)" CONFIG_drx_top=flow/drx_top/config.mk RUN_drx_top="$(TOP_RUN)" \
	  DEF_drx_line=$(LINE_FINAL)/drx_line.def LEFS_drx_line="$(LINE_LEFS)" CONFIG_drx_line=flow/drx_line/config.mk RUN_drx_line="$(LINE_RUN)" \
	  $(foreach level,drx_line drx_top,$(foreach mode,$(PIN_MODES),SDC_$(level)_$(mode)=$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
	  openroad -exit -no_init -threads 1 scripts/pin_order.tcl 2>&1 | grep '^pin_order:'

# The hand-off's checks must fail on the bad cases
test-handoff:
	LEFS="$(LINE_LEFS)" SLOW_LIBS="$(LINE_SLOW_LIBS)" FAST_LIBS="$(LINE_FAST_LIBS)" SRAM_GDS=$(SRAM)/gds/$(firstword $(LINE_MACROS)).gds \
	  THREADS=$(THREADS) bash tests/cases/handoff/run.sh
