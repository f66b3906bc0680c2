set_thread_count $::env(VIEWS_THREADS)
set corner $::env(CORNER_NAME)

# one corner a session
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# parasitics of this corner
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(CORNER_RCX)
write_spef $::env(CORNER_SPEF)
read_spef $::env(CORNER_SPEF)

# boundary constraints without their drivers
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name pirita_fde_$corner -cell_name pirita_fde $::env(CORNER_LIBERTY)

# paths behind the arcs that the model check compares
foreach port $::env(ARC_PORTS) {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    puts "arc $port $side"
    if {$direction eq "input"} {
      report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 3
    } else {
      report_checks -to [get_ports $port] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 3
    }
  }
}

puts "corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency
