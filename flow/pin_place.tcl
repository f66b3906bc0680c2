# signal pins at the places of the pin table
# Every pin is placed before the flow's pin placer runs, so that it has none left to move. A port without a row,
# or a row without a port, stops the stage, because the placer would otherwise put that pin anywhere.
set table [file join [file dirname [info script]] pins.csv]
if {[info exists ::env(PIN_PLACES)]} {
  set table $::env(PIN_PLACES)
}
set file [open $table]
set rows [lrange [split [string trim [read $file]] "\n"] 2 end]
close $file

set places [dict create]
foreach row $rows {
  set fields [split $row ,]
  if {[llength $fields] != 7 || [dict exists $places [lindex $fields 0]]} {
    error "pin table $table: cannot read the row $row"
  }
  dict set places [lindex $fields 0] [lrange $fields 2 end]
}

# ports against rows
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing [lsort [lmap port $ports { if {[dict exists $places $port]} continue; set port }]]
set extra [lsort [lmap name [dict keys $places] { if {$name in $ports} continue; set name }]]
if {[llength $missing] || [llength $extra]} {
  error "pin table $table: ports without a row: [llength $missing] ([join $missing {, }]),\
    rows without a port: [llength $extra] ([join $extra {, }])"
}

# place every pin
# Centre and size are rounded back to short decimals, so that no floating-point residue moves a rectangle by a
# nanometre on its way to database units.
dict for {name place} $places {
  lassign $place layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [format %.4f [expr {($x0 + $x1) / 2}]] [format %.4f [expr {($y0 + $y1) / 2}]]] \
    -pin_size [list [format %.3f [expr {$x1 - $x0}]] [format %.3f [expr {$y1 - $y0}]]]
}
puts "pin table: [dict size $places] pins placed from $table"
