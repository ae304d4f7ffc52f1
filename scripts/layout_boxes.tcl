# dump the die, macros, hardened blocks and standard cells of a database as
# boxes in um, for scripts/layout_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# the outline may be rectilinear, so it goes out as a polygon
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [um [$point getX]] [um [$point getY]]
}
puts $out "die $outline"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
    if {[string match rsu_* [$master getName]]} {
      set kind block
    }
  } elseif {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

close $out
