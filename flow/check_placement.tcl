read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set ::passed 0
set ::failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set rows [$block getRows]
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set core_y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set core [$block getCoreArea]

# outline and utilization
# A derivative layout gives its own aspect range, largest die and planned utilization in the environment.
set aspect_range {1.95 2.05}
set largest_die {}
set planned 52.0
if {[info exists ::env(OUTLINE_ASPECT)]} {
  set aspect_range $::env(OUTLINE_ASPECT)
}
if {[info exists ::env(OUTLINE_MAX_AREA)]} {
  set largest_die $::env(OUTLINE_MAX_AREA)
}
if {[info exists ::env(PLANNED_UTILIZATION)]} {
  set planned $::env(PLANNED_UTILIZATION)
}
lassign $aspect_range aspect_min aspect_max
set aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
set outline_ok [expr {$aspect >= $aspect_min - 1e-6 && $aspect <= $aspect_max + 1e-6}]
set outline_text [format "die %.2f x %.2f um, aspect %.3f within %s to %s" $die_width $die_height $aspect \
  $aspect_min $aspect_max]
if {$largest_die ne ""} {
  set outline_ok [expr {$outline_ok && $die_area <= $largest_die}]
  append outline_text [format ", %.0f um2 of at most %s" $die_area $largest_die]
}
verdict outline $outline_ok $outline_text

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
# The planned figure is measured after placement, so a routed database, which holds the tree, the repair
# buffers and the fill, only reports its figure.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts [format "INFO  utilization: %.1f%% of %.0f um2 (cells, taps and macros) after routing, target %g%% after placement" \
    $utilization $core_area $planned]
} else {
  verdict utilization [expr {abs($utilization - $planned) <= 2.0}] \
    [format "%.1f%% of %.0f um2 (cells, taps and macros), target %g%%" $utilization $core_area $planned]
}

# threshold voltage share
# Taps and fill have no logic function and are left out of the count.
set vt_counts [dict create R 0 L 0 SL 0]
set logic_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr logic_cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / max($logic_cells, 1)}]
verdict slvt_share [expr {$slvt_share <= 25.0}] \
  [format "%.1f%% of %d cell instances are SLVT (RVT %d, LVT %d, SLVT %d), at most 25%%" $slvt_share $logic_cells \
    [dict get $vt_counts R] [dict get $vt_counts L] [dict get $vt_counts SL]]

# macros: orientation, edge, keep-out
source [file join [file dirname [info script]] macro_keep_out.tcl]
set channel [expr {round($macro_pin_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set bad_orientation {}
set off_edge {}
set keep_outs {}
foreach macro $macros {
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad_orientation "[$macro getName] $orient"
  }
  set box [$macro getBBox]
  set north [expr {$core_y1 - [$box yMax] < [[[lindex $rows 0] getSite] getHeight]}]
  set south [expr {[$box yMin] - $core_y0 < [[[lindex $rows 0] getSite] getHeight]}]
  if {!$north && !$south} {
    lappend off_edge [$macro getName]
  }
  if {$orient eq "R0"} {
    set x0 [expr {[$box xMin] - $channel}]
    set x1 [expr {[$box xMax] + $halo}]
  } else {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $channel}]
  }
  set y0 [expr {$north ? [$box yMin] - $halo : $core_y0}]
  set y1 [expr {$north ? $core_y1 : [$box yMax] + $halo}]
  lappend keep_outs [list [$macro getName] $x0 $y0 $x1 $y1]
}
verdict macro_orientation [expr {![llength $bad_orientation]}] \
  "[llength $macros] macros in R0 or MY[expr {[llength $bad_orientation] ? ", not: [join $bad_orientation {, }]" : ""}]"
verdict macro_edges [expr {![llength $off_edge]}] \
  "against the north or south core edge[expr {[llength $off_edge] ? ", not: [join $off_edge {, }]" : ""}]"

set intruders 0
set example ""
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      set example "[$inst getName] at $name"
      break
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] \
  "$intruders cells in the $macro_pin_channel um pin channels and $macro_halo um halos[expr {$intruders ? ", such as $example" : ""}]"

# pins: side and layer by interface
set sides {
  {west M4 {afe_* clk_afe rst_afe_n}}
  {east M4 {sb_*}}
  {north M5 {s_axi_* clk_axi rst_axi_n}}
  {south M5 {clk_core rst_core_n scan_*}}
}
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach side $sides {
    foreach pattern [lindex $side 2] {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
    continue
  }
  lassign $expected edge layer
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on [dict create west [expr {$x <= [$die xMin] + $dbu}] east [expr {$x >= [$die xMax] - $dbu}] \
        north [expr {$y >= [$die yMax] - $dbu}] south [expr {$y <= [$die yMin] + $dbu}]]
      if {![dict get $on $edge] || [[$box getTechLayer] getName] ne $layer} {
        lappend misplaced "$name [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_sides [expr {![llength $misplaced] && ![llength $unmatched]}] \
  "[llength [$block getBTerms]] ports by interface edge[expr {[llength $misplaced] ? ", off side or layer: [lrange $misplaced 0 4]" : ""}][expr {[llength $unmatched] ? ", of no interface: $unmatched" : ""}]"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set axi_reach 45
if {[info exists ::env(AXI_REACH)]} {
  set axi_reach $::env(AXI_REACH)
}
set far 0
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > $axi_reach * $dbu} {
        incr far
      }
    }
  }
}
verdict axi_middle [expr {$far == 0}] "$far AXI pins further than $axi_reach um from the middle of the north edge"

# routing layers
set above {}
foreach name {M8 M9 V7 V8 V9} {
  if {[$tech findLayer $name] ne "NULL"} {
    lappend above $name
  }
}
set routing {}
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  lappend routing [[$tech findRoutingLayer $level] getName]
}
verdict layers [expr {![llength $above]}] \
  "routing layers $routing[expr {[llength $above] ? ", and also $above" : ""}]"

# power tracks on M6 and M7
# A track counts as taken where a signal wire on it would come within the layer's spacing of a supply strap.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set low [expr {$vertical ? $core_x0 : $core_y0}]
  set high [expr {$vertical ? $core_x1 : $core_y1}]
  set inside {}
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track >= $low && $track <= $high} {
      lappend inside $track
    }
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set taken [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set from [expr {($vertical ? [$box xMin] : [$box yMin]) - $reach}]
        set to [expr {($vertical ? [$box xMax] : [$box yMax]) + $reach}]
        set length [expr {$vertical ? [$box dy] : [$box dx]}]
        if {$length < ($vertical ? $core_y1 - $core_y0 : $core_x1 - $core_x0) / 2} {
          continue
        }
        foreach track $inside {
          if {$track > $from && $track < $to} {
            dict set taken $track 1
          }
        }
      }
    }
  }
  set share [expr {100.0 * [dict size $taken] / [llength $inside]}]
  verdict track_share_$layer_name [expr {$share <= 25.0}] \
    [format "%.1f%% of %d tracks in the core under supply straps, at most 25%% (24%% planned)" $share [llength $inside]]
}

# scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The next flop on a chain, or the scan output, may lie behind buffers, hold buffers or inverters that synthesis or
# repair added, clock-class inverters (CKINVDC) included.
proc buffered_loads {net} {
  set nets [list $net]
  set seen {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc scan_load {net} {
  foreach current [buffered_loads $net] {
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc scan_port {net} {
  foreach current [buffered_loads $net] {
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [$port getName]
      }
    }
  }
  return ""
}

# spare flops stay off the chains until a change needs them
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set on_chains 0
set chain_faults {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set ended ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [scan_load $net]
    if {$next eq ""} {
      set ended [scan_port $net]
      break
    }
    if {[regexp {\.stage1(\W+\d+\W+)?\$} [$next getName]]} {
      lappend chain_faults "[$bterm getName] passes synchronizer stage [$next getName]"
    }
    lappend clocks [clock_port [$next findITerm CLK]]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$ended eq ""} {
    lappend chain_faults "[$bterm getName] reaches no scan output"
  }
  if {[llength $clocks] != 1} {
    lappend chain_faults "[$bterm getName] mixes clocks $clocks"
  }
  incr on_chains $length
  puts [format "      chain %-12s %5d flops on %s to %s" [$bterm getName] $length [join $clocks ,] $ended]
}
verdict scan_chains [expr {$chain_count == 16 && $on_chains == $scan_flops && ![llength $chain_faults]}] \
  "$chain_count chains hold $on_chains of $scan_flops scan flops, $spare_flops spare flops off the chains[expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 3] {; }]" : ""}]"

puts "$::passed passed, $::failed failed"
if {$::failed} {
  exit 1
}
