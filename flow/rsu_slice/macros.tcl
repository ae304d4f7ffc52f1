# bank columns
# Bank 0 stands at the west edge, mirrored so that its pins face east, and
# bank 1 at the east edge as drawn, pins facing west. Macro k of each bank sits
# in row k from the port edge (north), level with lanes 2k and 2k+1.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set core_south [expr {[$core yMin] / double($micron)}]

# a row pitch of 43.2 um keeps every macro pin on an M4 track and every
# macro edge on the row grid
set row_pitch 43.2

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  set numbers [regexp -all -inline {\d+} $name]
  if {[llength $numbers] < 2} {
    utl::error FLW 10 "macros: no bank and index in $name"
  }
  set bank [lindex $numbers 0]
  set index [lindex $numbers end]
  if {[info exists taken($bank,$index)] || $bank > 1 || $index > 3} {
    utl::error FLW 11 "macros: $name gives bank $bank macro $index twice or out of range"
  }
  set taken($bank,$index) $name

  set width [expr {[$master getWidth] / double($micron)}]
  set y [expr {$core_south + (3 - $index) * $row_pitch}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $core_west $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_east - $width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 8} {
  utl::error FLW 12 "macros: found $placed bank macros, expected 8"
}
