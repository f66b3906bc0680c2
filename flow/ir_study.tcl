read_db $::env(STUDY_DB)
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(STUDY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(STUDY_REPORTS)
file mkdir $report_dir

# supply at the typical corner
set supply 0.7
set limit_pct 2.5
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc fail {message} {
  puts "ir study: $message"
  exit 1
}

proc specified_power {master} {
  expr {[string match *_256x* $master] ? 2.0e-3 : 1.0e-3}
}

# load
# The placed design is loaded at the specified SRAM figures with vectorless cell activity. The routed design
# is loaded from the sign-off's power table, each SRAM at no less than its specified figure.
set load [expr {[info exists ::env(STUDY_LOAD)] ? $::env(STUDY_LOAD) : "vectorless"}]
if {$load ni {vectorless workload}} {
  fail "unknown load $load"
}

set applied [dict create]
set cell_total 0.0
set sram_total 0.0
if {$load eq "vectorless"} {
  # No workload activity exists for the placed netlist yet. The inputs toggle at 0.1 per clock_core cycle, the
  # power engine's own default, and the activity is propagated through the logic without vectors.
  set_power_activity -input -activity 0.1 -duty 0.5

  # mode constants
  # The power engine gives the input activity also to ports that the mode holds by case analysis. Left so,
  # scan_en would select the scan inputs half the time and the chain order would set the load, so each held port
  # is set to its value.
  set held {}
  foreach port [get_ports -filter "direction == input"] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      set_power_activity -input_ports $port -activity 0 -duty $value
      lappend held "[get_full_name $port] $value"
    }
  }

  # register outputs
  # Propagation alone leaves a register that holds its own state (a counter, an enabled word) without activity,
  # so every register and SRAM output toggles at the input activity too. Registers whose data input the mode holds
  # constant are left as propagated (the spare flops, the first stage of each reset synchronizer and bits that
  # the RTL writes as constants).
  set seeds {}
  foreach register [all_registers] {
    set data [get_pins -quiet [get_full_name $register]/D]
    if {$data ne "" && [sta::pin_sim_logic_value $data] in {0 1}} {
      continue
    }
    lappend seeds {*}[get_pins -of_objects $register -filter "direction == output"]
  }
  set_power_activity -pins $seeds -activity 0.1 -duty 0.5

  report_power > $report_dir/power.txt
  set design [sta::design_power [sta::cmd_scene]]
  set cell_total [expr {[lindex $design 3] - [lindex $design 19]}]
  set load_text [format "vectorless, inputs and %d register outputs at 0.1, held %s" [llength $seeds] \
    [expr {[llength $held] ? [join $held ", "] : "none"}]]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set target [specified_power [[$inst getMaster] getName]]
      dict set applied [$inst getName] $target
      set sram_total [expr {$sram_total + $target}]
    }
  }
} else {
  if {![info exists ::env(STUDY_POWER_TABLE)] || ![file readable $::env(STUDY_POWER_TABLE)]} {
    fail "no power table"
  }

  # power table
  set channel [open $::env(STUDY_POWER_TABLE)]
  set header [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $::env(STUDY_POWER_TABLE)"
  }
  set table [dict create]
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "line $line_number of the power table has [llength $fields] fields"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "line $line_number of the power table has the power $value"
      }
    }
    # Internal power may come out a little below zero, as Liberty's tables hold negative energies for some
    # transitions. Only the total is loaded.
    foreach value [list $switching $leakage $total] {
      if {$value < 0} {
        fail "line $line_number of the power table has the power $value"
      }
    }
    if {[dict exists $table $name]} {
      fail "$name is listed twice in the power table"
    }
    dict set table $name [list $cell $total]
  }
  close $channel

  # Fillers, taps and decaps carry no power, so they may be missing from either side.
  set unpowered {^(FILLER|TAPCELL|DECAP)}
  set srams [open $report_dir/srams.tsv w]
  puts $srams "instance\tcell\tworkload_w\tspecified_w\tapplied_w"
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] cell power
      if {$cell ne $master} {
        fail "$name is $master in the database and $cell in the power table"
      }
      dict unset table $name
    } elseif {[regexp $unpowered $master]} {
      set power 0.0
    } else {
      fail "$name ($master) is missing from the power table"
    }
    if {[[$inst getMaster] isBlock]} {
      set specified [specified_power $master]
      set target [expr {max($power, $specified)}]
      puts $srams [join [list $name $master $power $specified $target] \t]
      dict set applied [$inst getName] $target
      set sram_total [expr {$sram_total + $target}]
    } else {
      set cell_total [expr {$cell_total + $power}]
      dict set applied [$inst getName] $power
    }
  }
  close $srams
  dict for {name row} $table {
    lassign $row cell power
    if {$power > 0 || ![regexp $unpowered $cell]} {
      fail "$name ($cell) of the power table is not in the database"
    }
  }
  set load_text "workload"
}

# sram and table power
# The set power replaces the one that the timer computes for the instance, so no difference is taken.
dict for {name power} $applied {
  set_pdnsim_inst_power -inst $name -power $power
}
set total [expr {$cell_total + $sram_total}]

# bump landings
# A 40 um checkerboard starts 20 um inside the die corner, or at BUMP_OFFSET. Each 10 um landing feeds only its
# own rail's M7 straps, so each rail gets a source file of its own bumps.
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pitch 40.0
set first_x 20.0
set first_y 20.0
if {[info exists ::env(BUMP_OFFSET)]} {
  lassign $::env(BUMP_OFFSET) first_x first_y
}
set landing 10.0
set files [dict create VDD [open $report_dir/VDD.vsrc w] VSS [open $report_dir/VSS.vsrc w]]
set bump_count [dict create VDD 0 VSS 0]
set column 0
for {set x [expr {$die_x0 + $first_x}]} {$x <= $die_x1 - $landing / 2} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y [expr {$die_y0 + $first_y}]} {$y <= $die_y1 - $landing / 2} {set y [expr {$y + $pitch}]} {
    set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    puts [dict get $files $rail] [format "%.3f, %.3f, %.3f, %.3f" $x $y $landing $volts]
    dict incr bump_count $rail
    incr row
  }
  incr column
}
foreach channel [dict values $files] {
  close $channel
}

# static drop per rail
# The solver's own total is kept to confirm that it carries exactly the load above.
set solved [dict create]
foreach rail {VDD VSS} {
  tee -variable solver_report \
    [list analyze_power_grid -net $rail -vsrc $report_dir/$rail.vsrc -voltage_file $report_dir/$rail.voltage.csv]
  if {![regexp {Total power\s*:\s*(\S+) W} $solver_report -> watts]} {
    fail "no total power in the $rail analysis"
  }
  dict set solved $rail $watts
}

# worst drop at a cell or macro pin, from the voltage files
set worst [dict create]
foreach rail {VDD VSS} {
  set channel [open $report_dir/$rail.voltage.csv]
  gets $channel
  set drop 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set here [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {$here > $drop} {
      set drop $here
      set where "$instance at $x $y"
    }
  }
  close $channel
  if {$where eq ""} {
    fail "no $rail pin voltages"
  }
  dict set worst $rail [list $drop $where]
}

# supply tracks on M6 and M7 inside the core, counted as in the placement check
set rows [$block getRows]
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set core_y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set share [dict create]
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
        set length [expr {$vertical ? [$box dy] : [$box dx]}]
        if {$length < ($vertical ? $core_y1 - $core_y0 : $core_x1 - $core_x0) / 2} {
          continue
        }
        set from [expr {($vertical ? [$box xMin] : [$box yMin]) - $reach}]
        set to [expr {($vertical ? [$box xMax] : [$box yMax]) + $reach}]
        foreach track $inside {
          if {$track > $from && $track < $to} {
            dict set taken $track 1
          }
        }
      }
    }
  }
  dict set share $layer_name [expr {100.0 * [dict size $taken] / [llength $inside]}]
}

# summary
set summary [open $report_dir/summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "power: cells %.2f mW (%s), SRAMs %.2f mW, total %.2f mW, solved %.1f mW VDD and %.1f mW VSS" \
    [expr {$cell_total * 1e3}] $load_text [expr {$sram_total * 1e3}] [expr {$total * 1e3}] \
    [expr {[dict get $solved VDD] * 1e3}] [expr {[dict get $solved VSS] * 1e3}]]
  puts $channel [format "bumps: %d VDD, %d VSS" [dict get $bump_count VDD] [dict get $bump_count VSS]]
  foreach rail {VDD VSS} {
    lassign [dict get $worst $rail] drop where
    puts $channel [format "ir %s: worst %.2f mV, %.2f%% of %.2f V (limit %.1f%%), at %s" \
      $rail [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply $limit_pct $where]
  }
  foreach layer_name {M6 M7} {
    puts $channel [format "tracks %s: %.1f%% under supply straps (limit 24%%)" $layer_name [dict get $share $layer_name]]
  }
}
close $summary

# The solver prints three digits.
foreach rail {VDD VSS} {
  if {abs([dict get $solved $rail] - $total) > 0.01 * $total} {
    fail "the $rail analysis carries [dict get $solved $rail] W in place of $total W"
  }
}
if {[dict get $share M6] > 24.0 || [dict get $share M7] > 24.0} {
  exit 1
}
foreach rail {VDD VSS} {
  if {100.0 * [lindex [dict get $worst $rail] 0] / $supply > $limit_pct} {
    exit 1
  }
}
