# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Widths and pitches come from the static IR study of the placed floorplan. The M1 and M2 rails are the most
# resistive part of the grid. Every 5.4 um each rail is tapped by a via stack up to M5 and, 0.675 um further on, by
# an M3 strap (offsets 1.35 and 2.025 um), and the next 4.725 um are left untapped. Denser taps leave the detailed
# placer no room for the scan flops. M4 and M5 carry the lateral current that M6 and M7 can't take within their
# track share. M6 and M7 keep under 24% of their tracks (width plus spacing, both rails). M4 stays at the deck's
# widest M4 wire of 0.48 um (M4.W.2).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A layout may space the M3 straps wider (PDN_M3_PITCH). The legalizer places no cell across one, so the
# block's 2.538 um between straps holds a single scan flop (1.35 um), and 2.808 um holds two.
if {[info exists ::env(PDN_M3_PITCH)]} {
  set m3_pitch $::env(PDN_M3_PITCH)
  add_pdn_stripe -grid core -layer M3 -width 0.162 -spacing [expr {$m3_pitch / 2 - 0.162}] -pitch $m3_pitch \
    -offset 2.025
} else {
  add_pdn_stripe -grid core -layer M3 -width 0.162 -spacing 2.538 -pitch 5.4 -offset 2.025
}
add_pdn_stripe -grid core -layer M4 -width 0.48 -spacing 2.22 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 2.196 -pitch 5.4 -offset 1.35

# M6 by band
# Most of the drop at the SRAMs is lateral, in M6 and M7 between the bumps and the macro rows along the north
# and south edges (runs/ir_closure.rst). Over those rows the M6 straps are 4.32 um apart per rail, and between
# the rows, where the wide buses run on M6, 9.56 um, which keeps M6 at about 23% of its tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set south_top $core_y0
set north_bottom $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y0 - $core_y0 < $core_y1 - $y1} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}
set row_pitch 4.32
set middle_pitch 9.56
set south_offset 0.9
set south_count [expr {int(ceil(($south_top - $core_y0 - $south_offset) / $row_pitch))}]
set middle_offset [expr {$south_offset + $south_count * $row_pitch}]
set middle_count [expr {int(ceil(($north_bottom - $core_y0 - $middle_offset) / $middle_pitch))}]
set north_offset [expr {$middle_offset + $middle_count * $middle_pitch}]
set north_count [expr {int(ceil(($core_y1 - $core_y0 - $north_offset) / $row_pitch))}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing [expr {$row_pitch / 2 - 0.544}] -pitch $row_pitch \
  -offset $south_offset -number_of_straps $south_count
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing [expr {$middle_pitch / 2 - 0.544}] -pitch $middle_pitch \
  -offset $middle_offset -number_of_straps $middle_count
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing [expr {$row_pitch / 2 - 0.544}] -pitch $row_pitch \
  -offset $north_offset -number_of_straps $north_count

# M7
# Straps of 0.288 um every 3.2 um per rail, rather than 0.416 um every 4.48 um, put three or four straps of a
# rail under each 10 um bump landing and more M6 to M7 vias along each strap, at 24% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.312 -pitch 3.2 -offset 1.2

# east edge straps
# The egress logic packs against the east edge, where the regular M3 and M5 patterns end up to 5 um short of
# it. One strap of each rail on both layers keeps the rails there from running on unfed.
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M3 -width 0.162 -spacing 0.558 -pitch 1.44 \
  -offset [expr {$core_width - 1.44}] -number_of_straps 2
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.216 -pitch 1.44 \
  -offset [expr {$core_width - 1.62}] -number_of_straps 2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Rails under an M4 strap of the other net get no stack there, and rely on the M3 straps.
add_pdn_connect -grid core -layers {M2 M5}

# Default M6 to M7 via arrays put cuts 34 nm apart, under the deck's spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros
# The SRAM supply pins are M4 bars across the macro. M5 straps over each macro join them to the core grid's M6.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.312 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
