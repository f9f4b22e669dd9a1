# Setup margin from the clock tree on

# A level can keep a wider setup margin for repair after the tree than in
# placement, where the wider margin changed the partition's netlist enough
# to crowd global routing beside its SRAM stack.
if {[info exists ::env(LATE_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(LATE_SETUP_SLACK_MARGIN)
}
