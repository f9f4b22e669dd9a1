# Routed-layout check

ROUTE_CHECK := build/route_check

# Folders of a level's final views, router report and router log
ROUTE_FINAL   = build/$(1)/final
ROUTE_REPORTS = build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base
ROUTE_LOGS    = build/$(1)/orfs/logs/ihp-sg13g2/$(1)/base

.PHONY: check-route check-route-line check-route-top test-check-route

# Run the check on one level's final views
#   $(1) level, $(2) LEFs, $(3) slow libraries, $(4) fast libraries, $(5) SDC
define route_check
LEVEL=$(1) DEF=$(call ROUTE_FINAL,$(1))/$(1).def LEFS="$(2)" SLOW_LIBS="$(3)" FAST_LIBS="$(4)" \
  SLOW_SPEF=$(call ROUTE_FINAL,$(1))/$(1)_slow.spef FAST_SPEF=$(call ROUTE_FINAL,$(1))/$(1)_fast.spef \
  SDC=$(5) CONFIG=flow/$(1)/config.mk PENDING=signoff/pending \
  DRC_REPORT=$(call ROUTE_REPORTS,$(1))/5_route_drc.rpt ROUTE_LOG=$(call ROUTE_LOGS,$(1))/5_2_route.log \
  OUT=$(ROUTE_CHECK)/$(1) openroad -exit -no_init -threads $(THREADS) scripts/check_route.tcl \
  2>&1 | tee $(ROUTE_CHECK)/$(1).log
endef

# Check both levels, the top even when the partition fails
# The targets name no flow target, so that a missing view fails the check
# instead of starting the flow. Run them after make final-line final-top.
check-route:
	mkdir -p $(ROUTE_CHECK)
	status=0; \
	$(call route_check,drx_line,$(LINE_LEFS),$(LINE_SLOW_LIBS),$(LINE_FAST_LIBS),$(LINE_SDC)) || status=1; \
	$(call route_check,drx_top,$(TOP_LEFS),$(TOP_SLOW_LIBS) $(LINE_SLOW),$(TOP_FAST_LIBS) $(LINE_FAST),$(TOP_SDC)) || status=1; \
	exit $$status

check-route-line:
	mkdir -p $(ROUTE_CHECK)
	$(call route_check,drx_line,$(LINE_LEFS),$(LINE_SLOW_LIBS),$(LINE_FAST_LIBS),$(LINE_SDC))

check-route-top:
	mkdir -p $(ROUTE_CHECK)
	$(call route_check,drx_top,$(TOP_LEFS),$(TOP_SLOW_LIBS) $(LINE_SLOW),$(TOP_FAST_LIBS) $(LINE_FAST),$(TOP_SDC))

# Bad copies of the routed partition, each to fail for its own reason
test-check-route:
	LEFS="$(LINE_LEFS)" SLOW_LIBS="$(LINE_SLOW_LIBS)" FAST_LIBS="$(LINE_FAST_LIBS)" SDC=$(LINE_SDC) \
	  FINAL=$(call ROUTE_FINAL,drx_line) DRC_REPORT=$(call ROUTE_REPORTS,drx_line)/5_route_drc.rpt \
	  ROUTE_LOG=$(call ROUTE_LOGS,drx_line)/5_2_route.log THREADS=$(THREADS) bash tests/cases/check_route/run.sh
