# Tie sharing hook on one database

if {![file readable $::env(DB)] || [file size $::env(DB)] == 0} {
  puts "share_ties: ERROR missing database $::env(DB)"
  exit 2
}
read_db $::env(DB)

# Run the hook inside a proc, as the flow does
proc run_hook {} {
  source $::env(HOOK)
}
if {[catch run_hook message]} {
  puts "share_ties: ERROR $message"
  exit 1
}
