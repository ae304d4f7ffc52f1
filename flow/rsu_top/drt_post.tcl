# Repair on the routed design
# The repairs on global routes can leave hold, slew and capacitance misses
# once the top is routed. They are repaired here on extracted parasitics, and
# detailed_route is called again in this session, which keeps every wire that
# the repair leaves in place and routes the rest. A router started anew on a
# routed database stops with DRT-0206, so this cannot be a stage of its own.
# The second route costs a third of the first or more, so it runs only on a
# miss or when the clock balance below has stepped a buffer.

# Parasitics come from a copy extracted in a session of its own, since an
# extraction here drops the router's patches from the database that the flow
# writes after this hook (release1: 37,118 deck markers, M2 shapes missing
# from the GDS).
source flow/common/routed_spef.tcl
source flow/rsu_top/route_clock.tcl
source flow/rsu_top/route_hold.tcl
read_slvt

routed_spef 5_2_route_first
utl::info FLW 170 "routed repair: before, [slack_figures]"

# The clock's branches on the routed wires, by threshold steps, before the
# repair sees their arrivals (route_clock.tcl). In run release4 the slices'
# registers came 25 to 33 ps after the top's on extraction, and the route
# patch stage's hold repair, which follows such a balance, needed a detailed
# route of its own (an hour at 8 threads on release4's top).
set clock_steps [route_clock_balance]
utl::info FLW 169 "routed repair: $clock_steps clock buffers stepped, [slack_figures]"

# Data pins over the slew limit on the extracted parasitics, as
# report_check_types lists them. Each listed line must parse, and their count
# must be the violation count that sta gives.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit slew slack]} {
      utl::error FLW 176 "routed repair: slew line not understood: $line"
    }
    lappend pins $name
  }
  set count [sta::max_slew_violation_count]
  if {[llength [lsort -unique $pins]] != $count} {
    utl::error FLW 177 "routed repair: [llength $pins] slew lines read, sta counts $count"
  }
  return [lsort -unique $pins]
}

# The resizer here has no estimate of the wires (EST-0027), so it finds a slew
# miss that a long wire causes but inserts nothing (release2: one pin at
# 365.9 ps against 320, behind 137 um of wire). Each data net with load pins
# over the limit gets a buffer halfway from its driver to the middle of those
# pins, and the buffer drives them alone. Clock nets are left to the tree.
proc wire_slew_buffers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set loads [dict create]
  set skipped 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr skipped
      continue
    }
    dict lappend loads [[$iterm getNet] getName] [list $iterm $pin]
  }
  set added 0
  dict for {net_name listed} $loads {
    set iterms [lmap entry $listed { lindex $entry 0 }]
    set pins [lmap entry $listed { lindex $entry 1 }]
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      incr skipped [llength $iterms]
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x1 [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    incr added
    set x [expr {($x0 + $x1) / 2.0 / $micron}]
    set y [expr {($y0 + $y1) / 2.0 / $micron}]
    set buffer [insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name wire_slew_$added -net_name wire_slew_net_$added]
    utl::info FLW 179 [format "routed repair: slew buffer %s at (%.1f, %.1f) um on %s for %d pins" \
      [get_full_name $buffer] $x $y $net_name [llength $pins]]
  }
  utl::info FLW 178 "routed repair: $added slew buffers on long wires, $skipped listed pins left to repair_design"
}

set block [ord::get_db_block]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $clock_steps}]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene min] < 0} {
    incr misses
  }
}

if {$misses} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # slew and capacitance first, with the margins that routed parasitics allow
  global_route -start_incremental
  wire_slew_buffers
  repair_design -slew_margin 10 -cap_margin 10
  global_route -end_incremental

  # Then hold, on the extracted parasitics, with the flow's margins (10 ps of
  # hold, 5 ps of setup), which the route stage erases from its settings.
  # Setup repair here stopped with a crash in the router's pin access
  # (signal 11 in FlexPA::updateDirtyInsts), so setup is left to the margin
  # on global routes and to the route patch stage.
  est::set_parasitics_src detailed_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin 10
  # what the resizer leaves, such as the nets of the port buffers, which
  # the global placement stage marks dont_touch (route_hold.tcl)
  hold_cells 10 5 hold_route

  # New and resized cells are legalised with the rest held in place, so that
  # few routed nets lose their wires. If they don't fit, every cell may move.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set legal [expr {![catch {detailed_placement} message]}]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$legal} {
    utl::warn FLW 171 "routed repair: legalisation with the other cells held failed ($message), every cell may move"
    detailed_placement
  }
  check_placement -verbose
  global_route -end_incremental
  global_connect

  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      incr added
    }
  }
  utl::info FLW 172 "routed repair: $added cells added, [expr {[dict size $masters] + $added - [llength [$block getInsts]]}] removed"

  detailed_route {*}$::all_args
  routed_spef 5_2_route_repaired
  utl::info FLW 173 "routed repair: after, [slack_figures]"
}
