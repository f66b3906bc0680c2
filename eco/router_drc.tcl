# the router's own rule check over the whole die
read_db $::env(DRC_DB)
drt::check_drc -output_file $::env(DRC_REPORT)
set markers 0
set report [open $::env(DRC_REPORT)]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "router drc: $markers violations in $::env(DRC_DB)"
if {$markers} {
  error "router drc: the layout breaks the router's rules"
}
