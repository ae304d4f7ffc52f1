# Clock and setup ECO on the routed top
# First the clock: its buffers step one threshold to balance the tree on the
# extracted wires (route_clock.tcl). Then setup and clock slew:
# Cells on failing setup paths go one threshold down, RVT to LVT and LVT to
# SLVT. The flavours share every shape but the threshold layer, so no wire
# moves and the routing stays as the router left it. The top is built from
# LVT and RVT; SLVT comes in here only, for paths that are all LVT already
# (release2: peer_slot[3] to u_sequencer.candidate_flags_q[8], -4.2 ps at
# sign-off, 14 LVT cells). The specification's Process section allows SLVT
# on up to 25% of cells. Registers, clock gates and the cells that the flow
# marks dont_touch (the port buffers) keep their threshold.
source flow/common/routed_spef.tcl

# SLVT masters and their timing, for both corners of the session
source flow/rsu_top/route_clock.tcl
read_slvt
set_propagated_clock [all_clocks]
routed_spef 5_4_route_eco

# The routed SDC took its port reference register on global routes. Read on
# extracted parasitics, the SDC takes it as sign-off does.
set ::clock_tree_built 1
source constraints/rsu_top.func.sdc

utl::info FLW 180 "route ECO: before, [slack_figures]"

# The clock's branches on the routed wires, by threshold steps; the
# detailed-route hook balanced them before its hold repair, and this corrects
# what its second route moved. No cell is added here, so if a corner's worst
# hold falls under the margin and below its value before, the steps go back.
# each corner's worst slack, side min (hold) or max (setup)
proc worst_slacks {side} {
  lmap corner $::env(CORNERS) { sta::worst_slack_scene [sta::find_scene $corner] $side }
}
# whether a corner's worst slack fell below both its value before and the
# margin (ps)
proc slack_worse {side before_list margin} {
  foreach before $before_list after [worst_slacks $side] {
    if {$after < $before && $after * 1e12 < $margin} {
      return 1
    }
  }
  return 0
}
set hold_before [worst_slacks min]
set clock_steps [route_clock_balance]
if {[slack_worse min $hold_before $::env(HOLD_SLACK_MARGIN)]} {
  foreach step [lreverse $::route_clock_steps] {
    replace_cell [get_cells [lindex $step 0]] [lindex $step 1]
  }
  utl::warn FLW 208 "route ECO: $clock_steps clock buffer steps went back for hold"
  set clock_steps 0
}
utl::info FLW 207 "route ECO: $clock_steps clock buffers stepped, [slack_figures]"

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Clock loads over the slew target at the slow corner: the net's driver goes
# one threshold down, which strengthens it in the same footprint. Run release3
# left one such pin, clock_skew373/A on the staging macros' branch
# top_macro_out, at 320.4 ps against sign-off's 320 at SS, behind 408 um of
# wire (mostly M5 and M6) from the root buffer to five delay buffers. The
# target lies under sign-off's limit by the difference between this flow's
# extraction and sign-off's. This comes before the setup passes, which then
# time the paths on the new clock arrivals; if the worst hold slack of a
# corner falls under the margin and below its value before, the swaps go back.
proc clock_slew_drivers {target} {
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set over 0
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      utl::error FLW 196 "route ECO: clock net [$net getName] not found in timing"
    }
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      foreach rf {rise fall} {
        set slew [get_property $pin slew_max_$rf]
        if {![string is double -strict $slew]} {
          utl::error FLW 196 "route ECO: no $rf slew at [get_full_name $pin]"
        }
        if {[sta::time_ui_sta $slew] * 1e12 > $target} {
          set over 1
        }
      }
    }
    if {!$over} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
        dict set drivers [[$iterm getInst] getName] [$net getName]
      }
    }
  }
  return $drivers
}
if {![info exists ::env(ROUTE_PATCH_CLOCK_SLEW)] || ![string is double -strict $::env(ROUTE_PATCH_CLOCK_SLEW)]} {
  utl::error FLW 197 "route ECO: ROUTE_PATCH_CLOCK_SLEW is not a number"
}
set hold_before [worst_slacks min]
set clock_swaps {}
dict for {name net} [clock_slew_drivers $::env(ROUTE_PATCH_CLOCK_SLEW)] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    utl::warn FLW 198 "route ECO: clock driver $name of $net is dont_touch and keeps $master"
    continue
  }
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]
      && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    utl::warn FLW 198 "route ECO: clock driver $name of $net is $master, which has no lower threshold"
    continue
  }
  replace_cell [get_cells $name] $twin
  lappend clock_swaps [list $name $master]
  utl::info FLW 199 "route ECO: clock driver $name of $net from $master to $twin"
}
if {[slack_worse min $hold_before $::env(HOLD_SLACK_MARGIN)]} {
  foreach swap $clock_swaps {
    replace_cell [get_cells [lindex $swap 0]] [lindex $swap 1]
  }
  utl::warn FLW 198 "route ECO: [llength $clock_swaps] clock driver swaps went back for hold"
}
set left [dict size [clock_slew_drivers $::env(ROUTE_PATCH_CLOCK_SLEW)]]
utl::info FLW 199 "route ECO: [llength $clock_swaps] clock drivers one threshold down, $left clock nets still with loads over $::env(ROUTE_PATCH_CLOCK_SLEW) ps, [slack_figures]"

# The resizer's own threshold swap starts incremental global routing, which
# stops with signal 11 on a routed database (GlobalRouter::addDirtyNet), so
# the worst paths are walked here. The nets keep their extracted parasitics,
# since a swap changes none of them.
# A cell goes at most one threshold down in a pass, so that it reaches SLVT
# only if the path still misses with it in LVT.
for {set pass 1} {$pass <= 20} {incr pass} {
  set changed 0
  set this_pass [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) \
      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set db_inst [sta::sta_to_db_inst $cell]
      if {[dict exists $this_pass [$db_inst getName]]} continue
      set db_master [$db_inst getMaster]
      if {[$db_inst isDoNotTouch] || [$db_master isSequential] || [string match ICG* [$db_master getName]]} continue
      set master [get_property $cell ref_name]
      if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]
          && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
      if {[get_lib_cells -quiet */$twin] eq ""} continue
      replace_cell $cell $twin
      dict set this_pass [$db_inst getName] 1
      incr changed
    }
  }
  utl::info FLW 186 "route ECO: pass $pass, $changed cells swapped, [slack_figures]"
  if {!$changed} break
}

# every change must be a threshold swap in place; the cells changed
proc threshold_swaps {masters} {
  set block [ord::get_db_block]
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 181 "route ECO: $name was added"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new} continue
    set stem {_ASAP7_75t_[LRS]+$}
    if {[regsub $stem [$old getName] ""] ne [regsub $stem [$new getName] ""]
        || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 182 "route ECO: $name went from [$old getName] to [$new getName]"
    }
    lappend swapped $inst
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    utl::error FLW 183 "route ECO: cells were removed"
  }
  return $swapped
}
set swapped [threshold_swaps $masters]

# A faster cell shortens the hold path through it. Swaps that leave a hold
# path under the margin (ps, as the pins' slack) go back.
set undone 0
set timed 0
foreach inst $swapped {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      incr timed
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst < $::env(HOLD_SLACK_MARGIN)} {
    replace_cell [get_cells [$inst getName]] [[dict get $masters [$inst getName]] getName]
    incr undone
  }
}
if {[llength $swapped] && !$timed} {
  utl::error FLW 187 "route ECO: no hold slack on the outputs of the swapped cells"
}
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
utl::info FLW 184 "route ECO: [llength $swapped] cells swapped to a lower threshold, $undone of them back for hold (hold read on $timed pins), $slvt SLVT cells"

# Hold endpoints still under the margin: the capturing register's clock comes
# earlier when a buffer on its own branch steps one threshold down, which
# adds no cell and moves no wire. In release4 the one such endpoint,
# u_wb_ingress.g_entry[0].slot_q[0] behind mwb_slot[0], was clocked about
# 50 ps after the port's reference register, through five delay buffers above
# its entry's clock gate and two tree buffers below it, and the hook's delay
# cell on the port net left it at -7.5 ps before routing in run
# release4-hook. The buffers nearest the register are tried first, since
# they clock the fewest other registers, each as far as SLVT, up to the first
# that clocks more than ROUTE_PATCH_HOLD_SINKS registers and slices, so that
# the shared tree above keeps its balance. A step stays if the endpoint's
# hold improves, no other endpoint falls under the margin or, if it was
# under, lower, and no corner's worst setup falls below both its value before
# and the setup margin; otherwise it goes back.
proc pin_hold {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    utl::error FLW 216 "route ECO: no hold slack at [get_full_name $pin]"
  }
  return $slack
}
if {![info exists ::env(ROUTE_PATCH_HOLD_SINKS)] || ![string is integer -strict $::env(ROUTE_PATCH_HOLD_SINKS)]} {
  utl::error FLW 221 "route ECO: ROUTE_PATCH_HOLD_SINKS is not a whole number"
}
# the endpoints under the hold margin: name, pin and slack (ps)
proc hold_misses {} {
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    dict set misses [get_full_name $pin] [list $pin [get_property $path slack]]
  }
  return $misses
}
# whether a step left an endpoint under the margin that was not, or one
# that was lower than before
proc hold_misses_worse {before} {
  dict for {name entry} [hold_misses] {
    if {![dict exists $before $name] || [lindex $entry 1] < [lindex [dict get $before $name] 1] - 0.05} {
      return 1
    }
  }
  return 0
}
set hold_endpoints [dict create]
dict for {name entry} [hold_misses] {
  set pin [lindex $entry 0]
  if {![get_property $pin is_port]} {
    dict set hold_endpoints $name $pin
  }
}
set capture_steps 0
if {[dict size $hold_endpoints]} {
  set chains [dict create]
  set sinks [clock_sinks clk_core]
  set below [buffer_sinks $sinks]
  foreach sink $sinks {
    lassign $sink kind iterm chain
    dict set chains [[$iterm getInst] getName] $chain
  }
  dict for {endpoint pin} $hold_endpoints {
    set register [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {![dict exists $chains $register]} {
      utl::warn FLW 217 "route ECO: hold endpoint $endpoint has no clock branch from clk_core"
      continue
    }
    set start [pin_hold $pin]
    foreach cell [dict get $chains $register] {
      while {[pin_hold $pin] < $::env(HOLD_SLACK_MARGIN)} {
        set master [[$cell getMaster] getName]
        if {[$cell isDoNotTouch] || ![string match BUF* $master]
            || [llength [dict get $below $cell]] > $::env(ROUTE_PATCH_HOLD_SINKS)} break
        set twin [vt_twin $master down]
        if {$twin eq ""} break
        set before [pin_hold $pin]
        set misses [hold_misses]
        dict unset misses $endpoint
        set setups [worst_slacks max]
        replace_cell [get_cells [$cell getName]] $twin
        if {[pin_hold $pin] <= $before || [hold_misses_worse [dict set misses $endpoint [list $pin -1e9]]]
            || [slack_worse max $setups $::env(SETUP_SLACK_MARGIN)]} {
          replace_cell [get_cells [$cell getName]] $master
          break
        }
        incr capture_steps
        utl::info FLW 218 [format "route ECO: %s (%d sinks) from %s to %s for %s, hold %.1f to %.1f ps" \
          [$cell getName] [llength [dict get $below $cell]] $master $twin $endpoint $before [pin_hold $pin]]
      }
    }
    utl::info FLW 219 [format "route ECO: hold at %s from %.1f to %.1f ps" $endpoint $start [pin_hold $pin]]
  }
}
threshold_swaps $masters
utl::info FLW 220 "route ECO: [dict size $hold_endpoints] hold endpoints under $::env(HOLD_SLACK_MARGIN) ps, $capture_steps clock buffer steps, [slack_figures]"
utl::info FLW 185 "route ECO: after, [slack_figures]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 -format end

# Hold is repaired by the detailed-route hook, which routes its cells in its
# own session. A router started in this session on the routed top stopped
# after 75 minutes with DRT-1231 on a pin of an untouched net (a trial on run
# release4's routed database with five hold cells), so hold misses left here
# are reported for sign-off and not repaired.
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
