set_thread_count $::env(VIEWS_THREADS)

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(CORNER_SPEF)

# a mode's boundary constraints as the chip applies them
read_sdc $::env(BOUNDARY_SDC)
check_setup -verbose

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
