read_db $::env(ACTIVITY_DB)
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(ACTIVITY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# input activity of the placed drop study, with the listed ports held at 0
set_power_activity -input -activity 0.1 -duty 0.5
set held {}
foreach port_name $::env(ACTIVITY_HOLD) {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    puts "activity study: no port $port_name"
    exit 1
  }
  set_power_activity -input_ports $port -activity 0 -duty 0
  lappend held $port_name
}
puts "activity: inputs at 0.1, held [expr {[llength $held] ? $held : "none"}]"
foreach port [get_ports {scan_en scan_mode}] {
  puts "port [get_full_name $port]: [get_property $port activity]"
}

# cell power by class
# SRAM power is set by the drop study itself, so macros are left out.
set scene [sta::cmd_scene]
set classes {flops "logic gates" inverters buffers "clock gates" "spare cells"}
set power [dict create]
foreach class $classes {
  dict set power $class 0.0
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  switch -glob -- $cell {
    fake* { continue }
    SDFH* - DFF* - ASYNC* { set class flops }
    ICG* { set class "clock gates" }
    BUF* - HB* { set class buffers }
    INV* { set class inverters }
    default { set class "logic gates" }
  }
  if {[string match spare_* $name]} {
    set class "spare cells"
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  dict set power $class [expr {[dict get $power $class] + $internal + $switching + $leakage}]
}
set cells 0.0
foreach class $classes {
  set watts [dict get $power $class]
  set cells [expr {$cells + $watts}]
  puts [format "class %s: %.2f mW" $class [expr {$watts * 1e3}]]
}
puts [format "cells: %.2f mW" [expr {$cells * 1e3}]]

# scan flops by clock
# The clock port carries two transitions a cycle, and so does a flop on clk_core without a clock gate. Means are
# per clk_core cycle.
set rate [expr {[lindex [get_property [get_ports clk_core] activity] 0] / 2.0}]
set groups [dict create free {0 0.0 0.0 0.0} gated {0 0.0 0.0 0.0}]
set units [dict create]
set idle [dict create]
foreach inst [get_cells -filter "ref_name =~ SDFH*"] {
  set name [get_full_name $inst]
  if {[string match spare_* $name]} {
    continue
  }
  set density [dict create]
  foreach pin_name {SI QN D CLK} {
    dict set density $pin_name [expr {[lindex [get_property [get_pins $name/$pin_name] activity] 0] / $rate}]
  }
  set unit [lindex [split $name .] 0]
  if {[dict get $density QN] == 0.0} {
    dict incr idle $unit
  }
  set group [expr {[dict get $density CLK] > 1.999 ? "free" : "gated"}]
  if {$group eq "free"} {
    dict incr units $unit
  }
  lassign [dict get $groups $group] count scan_in output data
  dict set groups $group [list [incr count] [expr {$scan_in + [dict get $density SI]}] \
    [expr {$output + [dict get $density QN]}] [expr {$data + [dict get $density D]}]]
}
foreach {group label} {free "on clk_core without a gate" gated "all others"} {
  lassign [dict get $groups $group] count scan_in output data
  if {$count == 0} {
    puts "scan flops $label: none"
    continue
  }
  puts [format "scan flops %s: %d, scan input %.3f, output %.3f, data %.2f a cycle" $label $count \
    [expr {$scan_in / $count}] [expr {$output / $count}] [expr {$data / $count}]]
}
puts "scan flops on clk_core without a gate by unit: [lsort -stride 2 -index 1 -integer -decreasing $units]"
set idle_count [tcl::mathop::+ 0 {*}[dict values $idle]]
puts "scan flops without output activity: $idle_count, by unit [lsort -stride 2 -index 1 -integer -decreasing $idle]"
