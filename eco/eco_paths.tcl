# timing through the spare cells that a metal-only change has joined, at one corner
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# spares in use: those whose output drives a net other than the clusters' tie nets
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*_low_* [$net getName]]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {![llength $outputs]} {
  error "eco paths: no spare cell drives a net"
}
puts "eco paths: [llength $outputs] spare outputs in use"

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "eco paths: no $check path through the spares"
  }
  set worst [lindex $paths 0]
  puts [format "eco paths %s %s: worst slack %s ps at %s, %d endpoints" $::env(CORNER_NAME) $check \
    [sta::format_time [$worst slack] 1] [get_full_name [$worst pin]] [llength $paths]]
  report_checks -through $outputs -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}
}
