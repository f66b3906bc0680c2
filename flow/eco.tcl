source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# extracted wires, read at each corner
# The routed design is extracted once with the platform's rules, and the result is read for the slow and the fast
# corner, as the routed timing report does.
proc read_extracted_wires {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_extracted_wires

proc report_closure {label} {
  set closure [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [dict get $closure setup] [dict get $closure hold] [dict get $closure slew] [dict get $closure capacitance]]
  return $closure
}

# Each repair runs only where its check fails. The router's hold repair would otherwise pad thousands of paths
# that already meet hold with margin. Setup is repaired to 5 ps, because the sign-off extraction reads the
# longest paths a few ps worse than the flow's.
set closure [report_closure before]
set repair_design [expr {[dict get $closure slew] > 0 || [dict get $closure capacitance] > 0}]
set repair_setup [expr {[dict get $closure setup] < 0}]
set repair_hold [expr {[dict get $closure hold] < 0}]
if {!$repair_design && !$repair_setup && !$repair_hold} {
  puts "eco: nothing to repair, the routed database is written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extracted wires
remove_fillers
global_route -start_incremental
if {$repair_design} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 5
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement

# Nets on new, resized or moved cells lose their wires, so that the detailed route joins them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# detailed route of the touched nets, with the flow's route settings
set route_args ""
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# closure after the repair, on the new extraction
read_extracted_wires
report_closure after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
