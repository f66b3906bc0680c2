foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(MACRO_DB)
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER_NAME)
set block [ord::get_db_block]

# launch and capture clock latency and slack of the worst path in a report
proc path_figures {text} {
  set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  if {[llength $latencies] != 4 || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return ""
  }
  list [lindex $latencies 1] [lindex $latencies 3] $slack
}

# each macro: the register paths into it (hold) and out of it (setup)
# The macro's clock pin arrival is the capture latency of the paths into it and the launch latency of the
# paths out of it; the registers' arrivals are the other ends.
set rows 0
puts [format "%-66s %-5s %-6s %9s %9s %9s %9s" macro corner check launch capture skew slack]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || [sta::is_clock $pin]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  foreach {check delay pins option} [list hold min $inputs -to setup max $outputs -from] {
    if {$corner eq "slow" && $check eq "hold"} {
      continue
    }
    if {$corner eq "fast" && $check eq "setup"} {
      continue
    }
    with_output_to_variable text { report_checks -path_delay $delay $option $pins -digits 2 }
    set figures [path_figures $text]
    if {$figures eq ""} {
      puts "macro clock: no $check path found at $name"
      exit 1
    }
    lassign $figures launch capture slack
    puts [format "%-66s %-5s %-6s %9.2f %9.2f %9.2f %9.2f" $name $corner $check $launch $capture \
      [expr {$capture - $launch}] $slack]
    incr rows
  }
}
puts "macro clock: $rows paths at the $corner corner"
