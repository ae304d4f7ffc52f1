# Hold on the routed top by inserted delay cells, for the detailed-route hook
# repair_timing -hold leaves endpoints whose net is driven by a port's input
# buffer, which the global placement stage marks dont_touch (run release4:
# mwb_slot[0] into u_wb_ingress.g_entry[0].slot_q[0] at -30.3 ps at SS,
# RSZ-0064; repair_timing -hold on that database with the marks lifted
# inserted two buffers elsewhere and left it). After the resizer, each
# endpoint still under the hold margin at either corner gets a delay cell in
# front of it, shared by the failing loads of its net, sized from the
# smallest up until its loads meet the hold margin at both corners with their
# setup above the setup margin. The hook legalises and routes them with the
# resizer's cells.
# While the cells are sized, the changed nets have no extracted parasitics and
# count no wire (release4's mwb_slot[0] lost 47 ps of wire so), which is
# pessimistic for hold; the hook reads the figures again on the parasitics
# extracted after its second route. insert_buffer appends a number to each
# name.

set ::route_hold_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_endpoints {margin} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        utl::warn FLW 210 "route hold: output port [get_full_name $pin] under the hold margin is left"
        continue
      }
      lappend pins [get_full_name $pin]
    }
  }
  lsort -unique $pins
}

proc pin_slack {pin side} {
  set slack [get_property [get_pins $pin] slack_$side]
  if {![string is double -strict $slack]} {
    utl::error FLW 211 "route hold: no $side slack at $pin"
  }
  return $slack
}

# Delay cells in front of the endpoints under the hold margin, unplaced and
# unrouted; the caller has started incremental global routing. Their names
# start with the prefix, which begins with "hold" so that the target checks
# count them as hold buffers. Returns how many were made.
proc hold_cells {hold_margin setup_margin prefix} {
  set block [ord::get_db_block]
  set endpoints [hold_endpoints $hold_margin]
  utl::info FLW 212 "route hold: [llength $endpoints] endpoints under $hold_margin ps of hold"
  if {![llength $endpoints]} {
    return 0
  }
  foreach master $::route_hold_sizes {
    unset_dont_use [get_lib_cells */$master]
  }

  # failing loads by net
  set by_net [dict create]
  foreach name $endpoints {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      utl::error FLW 213 "route hold: $name has no data net"
    }
    dict lappend by_net [$net getName] $name
  }

  set made 0
  set micron [$block getDbUnitsPerMicron]
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    # the marks of the global placement stage keep the resizer off a port
    # buffer's net; this insertion goes ahead of the failing loads only
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    set xs {}
    set ys {}
    foreach name $loads {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]
    incr made
    incr ::route_hold_count
    set cell [insert_buffer -net [get_nets $net_name] -load_pins [get_pins $loads] \
      -buffer_cell [lindex $::route_hold_sizes 0] -location [list $x $y] \
      -buffer_name ${prefix}_${::route_hold_count}_ -net_name ${prefix}_net_${::route_hold_count}_]
    $net setDoNotTouch $held_net
    set chosen ""
    foreach size $::route_hold_sizes {
      replace_cell $cell $size
      set hold [tcl::mathfunc::min {*}[lmap name $loads { pin_slack $name min }]]
      set setup [tcl::mathfunc::min {*}[lmap name $loads { pin_slack $name max }]]
      set chosen $size
      if {$hold >= $hold_margin || $setup < $setup_margin} break
    }
    if {$setup < $setup_margin} {
      utl::warn FLW 214 [format "route hold: %s leaves setup at %.1f ps on %s" $chosen $setup $net_name]
    }
    utl::info FLW 215 [format "route hold: %s %s on %s for %d loads, hold %.1f ps, setup %.1f ps (unrouted)" \
      [get_full_name $cell] $chosen $net_name [llength $loads] $hold $setup]
  }
  return $made
}
set ::route_hold_count 0
