read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster pirita_fde]
if {$master eq "NULL"} {
  error "no macro pirita_fde in $::env(ABSTRACT_LEF)"
}
set supplies {}
set signals 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    incr signals
  }
}
puts "abstract: [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  $signals signal pins, supply pins [lsort $supplies]"
