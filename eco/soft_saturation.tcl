# symmetric soft-bit saturation on the spare cells of release 1.2
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers of the detector and their next-state nets
# The database keeps the bus brackets of a register's name escaped.
set detector u_despread.u_detect
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first "$detector." $name] == 0 && [[$inst getMaster] isSequential]} {
    dict set registers [lindex [split [string range $name [string length "$detector."] end] \$] 0] $inst
  }
}

proc register_pin {register pin} {
  if {![dict exists $::registers $register]} {
    error "eco: no register $::detector.$register"
  }
  return [[dict get $::registers $register] findITerm $pin]
}

proc next_state {register} {
  set net [[register_pin $register D] getNet]
  if {$net eq "NULL"} {
    error "eco: the D pin of $register is open"
  }
  return $net
}

set soft {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend soft [next_state "sb_soft\[$bit\]"]
}
set event [next_state saturation_event]
set valid [next_state sb_valid]

# the spare cluster nearest to the detector's east port registers
set anchors [list [dict get $registers "sb_soft\[0\]"] [dict get $registers saturation_event] \
  [dict get $registers sb_valid]]
set anchor_x 0.0
set anchor_y 0.0
foreach inst $anchors {
  lassign [$inst getLocation] x y
  set anchor_x [expr {$anchor_x + $x / double([llength $anchors])}]
  set anchor_y [expr {$anchor_y + $y / double([llength $anchors])}]
}

# spare cells in use: kind and number in the cluster, as flow/spare_cells.tcl names them
set needed {nor2 0 nor2 1 nor2 2 nand2 0 nand2 1 nand2 2 aoi21 0 inv 0 inv 1 oai21 0 oai21 1}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set best ""
set best_distance inf
foreach cluster [lsort [dict keys $clusters]] {
  set usable 1
  foreach {kind index} $needed {
    set inst [$block findInst ${cluster}_${kind}_$index]
    if {$inst eq "NULL" || ![spare_is_free $inst]} {
      set usable 0
      break
    }
  }
  if {!$usable} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach inst [dict get $clusters $cluster] {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double([llength [dict get $clusters $cluster]])}]
    set y [expr {$y + $inst_y / double([llength [dict get $clusters $cluster]])}]
  }
  set distance [expr {hypot($x - $anchor_x, $y - $anchor_y) / $dbu}]
  if {$distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco: no spare cluster has the cells that the change needs"
}
puts [format "eco: cluster %s, %.1f um from the detector's port registers at (%.1f, %.1f) um" $best \
  $best_distance [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]]

# connections before the change
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The routing of every net whose pins change is removed below, so the incremental global route starts here.
# The nets are short, and routed on M2 to M4 they leave M6, M7 and the vias up to them as release 1.2 has
# them. Left free, the router took some of them up to M7, and twelve masks changed instead of eight.
set_routing_layers -signal M2-M4
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# dont_touch holds the spares and their tie nets against repair, so it is lifted for the rewiring and set again
proc spare {kind index} {
  set inst [$::block findInst ${::best}_${kind}_$index]
  $inst setDoNotTouch 0
  return $inst
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    touch $old
    puts "eco: [$inst getName]/$pin from [$old getName] to [$net getName]"
  } else {
    puts "eco: [$inst getName]/$pin to [$net getName]"
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

set before [dict create]
foreach net [concat $soft [list $event $valid]] {
  dict set before [$net getName] [connections $net]
}

# The soft bit and the saturation flag take their new values from the old next-state nets d (sb_soft), event
# (saturation_event) and valid (sb_valid, which carries the synchronous reset of both flags), so only the two
# registers' D pins move. Release 1.2 sends 0x80 exactly when the detector value is -128 or lower, which is
# when 1.3 must send 0x81 and flag a saturation:
#   minimum     = d[7] & ~d[6] & ~d[5] & ~d[4] & ~d[3] & ~d[2] & ~d[1]
#   soft[0]     = d[0] | minimum
#   saturation  = event | (valid & minimum & ~d[0])

# minimum: d[7] and none of d[6:1]
set none_6_5 [new_net eco_soft_none_6_5]
set none_4_3 [new_net eco_soft_none_4_3]
set none_2_1 [new_net eco_soft_none_2_1]
set some_6_3 [new_net eco_soft_some_6_3]
set not_minimum_low [new_net eco_soft_not_minimum_low]
set minimum [new_net eco_soft_minimum]

set gate [spare nor2 0]
rewire $gate A [lindex $soft 6]
rewire $gate B [lindex $soft 5]
rewire $gate Y $none_6_5

set gate [spare nor2 1]
rewire $gate A [lindex $soft 4]
rewire $gate B [lindex $soft 3]
rewire $gate Y $none_4_3

set gate [spare nor2 2]
rewire $gate A [lindex $soft 2]
rewire $gate B [lindex $soft 1]
rewire $gate Y $none_2_1

set gate [spare nand2 0]
rewire $gate A $none_6_5
rewire $gate B $none_4_3
rewire $gate Y $some_6_3

set gate [spare nand2 1]
rewire $gate A $none_2_1
rewire $gate B [lindex $soft 7]
rewire $gate Y $not_minimum_low

# An AOI21 with both AND inputs on one net is a NOR2, since the cluster's three NOR2 are taken. The cluster's
# tie-high cell has no connection at all in the base, so joining it would count as an added cell.
set gate [spare aoi21 0]
rewire $gate A1 $some_6_3
rewire $gate A2 $some_6_3
rewire $gate B $not_minimum_low
rewire $gate Y $minimum

# soft[0]: d[0] or minimum
set soft_0_low [new_net eco_soft_0_low]
set soft_0_next [new_net eco_soft_0_next]

set gate [spare inv 0]
rewire $gate A [lindex $soft 0]
rewire $gate Y $soft_0_low

set gate [spare oai21 0]
rewire $gate A1 $some_6_3
rewire $gate A2 $not_minimum_low
rewire $gate B $soft_0_low
rewire $gate Y $soft_0_next

# saturation: event, or a valid soft bit that 1.2 sends as 0x80
set no_new_event [new_net eco_event_none_new]
set event_low [new_net eco_event_low]
set event_next [new_net eco_event_next]

set gate [spare nand2 2]
rewire $gate A $valid
rewire $gate B $minimum
rewire $gate Y $no_new_event

set gate [spare inv 1]
rewire $gate A $event
rewire $gate Y $event_low

set gate [spare oai21 1]
rewire $gate A1 $no_new_event
rewire $gate A2 [lindex $soft 0]
rewire $gate B $event_low
rewire $gate Y $event_next

# the two registers take the new next states
set soft_register [[register_pin "sb_soft\[0\]" D] getInst]
set event_register [[register_pin saturation_event D] getInst]
rewire $soft_register D $soft_0_next
rewire $event_register D $event_next

foreach {kind index} $needed {
  [$block findInst ${best}_${kind}_$index] setDoNotTouch 1
}

# connections after the change
foreach name [lsort [dict keys $before]] {
  set net [$block findNet $name]
  puts "eco: net $name"
  puts "  before: [join [dict get $before $name] {, }]"
  puts "  after:  [join [connections $net] {, }]"
}

# routing of the touched nets only
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental

set route_args ""
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
