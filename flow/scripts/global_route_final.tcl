# Global route once more as a whole, after repair
#
# Repair's buffers and resized cells are routed incrementally, and the
# incremental router can leave gcell edges with more wires than free tracks
# where a whole route would have spread them. The stage therefore ends with
# a whole global route of the repaired netlist, with the flow's own
# arguments, so that its overflow is the one that detailed routing starts
# from; it fails, as the first route does, where edges stay short. The
# guides are written again, and the antenna repair with its margin follows.

log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(DRX_SCRIPTS)/antenna_margin.tcl
