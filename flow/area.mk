# Standard-cell area by unit

AREA_LINE_DEF ?= build/drx_line/placed.def
AREA_TOP_DEF  ?= build/drx_top/placed.def
AREA_LINE_LEF ?= build/drx_line/abstract/drx_line.lef
AREA_OUT      ?= build/reports/area.rst
AREA_RUN      ?= working build
AREA_LEFS     ?= $(FLOW_TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_MACROS),$(SRAM)/lef/$(m).lef) $(AREA_LINE_LEF)
AREA_SPLIT    := u_fft u_fft.u_butterfly u_tone

# The flow's own figures at placement, which the tables must agree with
AREA_SUMMARIES ?= $(dir $(AREA_LINE_DEF))place_summary.txt $(dir $(AREA_TOP_DEF))place_summary.txt

.PHONY: area test-area

# Name no DEF as a prerequisite, because make would then start the flow to remake it
area:
	python3 scripts/report_area.py --run "$(AREA_RUN)" --out $(AREA_OUT) \
	  --def $(AREA_LINE_DEF) --def $(AREA_TOP_DEF) $(foreach lef,$(AREA_LEFS),--lef $(lef)) \
	  $(foreach summary,$(AREA_SUMMARIES),--summary $(summary)) \
	  --split "$(AREA_SPLIT)" --registers drx_top

# The report must fail on each bad case
test-area:
	bash tests/cases/area/run.sh
