# Scan and clock gates after the floorplan

source $::env(DRX_SCRIPTS)/scan_swap.tcl
source $::env(DRX_SCRIPTS)/clock_gates.tcl

# Read the constraints again: the swap made the flops anew under their old
# names, and the exceptions that named them went with the old ones
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
