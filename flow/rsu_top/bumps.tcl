# Writes the bump feed points of signoff/rsu_top.bumps.toml from a database
# with the power grid: openroad -exit flow/rsu_top/bumps.tcl with BUMPS_DB and
# BUMPS_OUT set. Bumps stand on a 25 um checkerboard, so each rail has a bump
# every 50 um along x and y. Each bump is a 16 um pad, fed into every M9 strap
# of its net under the pad at three points along the strap.
read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bump_pitch 25.0
set pad_size 16.0
set slice_master [[ord::get_db] findMaster rsu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
source [file join [file dirname [info script]] outline.tcl]

# a pad stands wholly on the die, clear of the notch
proc on_die {x0 y0 x1 y1} {
  global die_width die_height notch_x notch_y
  if {$x0 < 0 || $y0 < 0 || $x1 > $die_width || $y1 > $die_height} {
    return 0
  }
  return [expr {$x1 <= $notch_x || $y1 <= $notch_y}]
}

# M9 straps of each supply net, as x spans
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 122 "bumps: the database has no $net_name net"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $straps($net_name)]} {
    utl::error FLW 120 "bumps: $net_name has no M9 straps"
  }
}

set die [$block getDieArea]
set half [expr {round($pad_size / 2 * $dbu)}]
set out [open $::env(BUMPS_OUT) w]
puts $out "# written by flow/rsu_top/bumps.tcl from the floorplan database; do not edit"
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  set bumps 0
  for {set column 0} {($column + 0.5) * $bump_pitch * $dbu < [$die xMax]} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch * $dbu < [$die yMax]} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} continue
      set x [expr {round(($column + 0.5) * $bump_pitch * $dbu)}]
      set y [expr {round(($row + 0.5) * $bump_pitch * $dbu)}]
      if {![on_die [expr {($x - $half) / double($dbu)}] [expr {($y - $half) / double($dbu)}] \
          [expr {($x + $half) / double($dbu)}] [expr {($y + $half) / double($dbu)}]]} continue
      set fed 0
      foreach strap $straps($net_name) {
        lassign $strap x0 x1 y0 y1
        set middle [expr {($x0 + $x1) / 2}]
        if {$middle < $x - $half || $middle > $x + $half} continue
        foreach offset {-0.375 0 0.375} {
          set point_y [expr {$y + round($offset * $pad_size * $dbu)}]
          if {$point_y < $y0 || $point_y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} [expr {$middle / double($dbu)}] [expr {$point_y / double($dbu)}]]
          set fed 1
        }
      }
      if {!$fed} {
        utl::error FLW 121 "bumps: the $net_name bump at ($x, $y) dbu lies over no $net_name strap"
      }
      incr bumps
    }
  }
  puts $out "$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps: $net_name has $bumps bumps and [llength $points] feed points"
}
close $out
