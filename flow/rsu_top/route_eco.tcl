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
proc worst_holds {} {
  lmap corner $::env(CORNERS) { sta::worst_slack_scene [sta::find_scene $corner] min }
}
proc hold_worse {before_list} {
  foreach before $before_list after [worst_holds] {
    if {$after < $before && $after * 1e12 < $::env(HOLD_SLACK_MARGIN)} {
      return 1
    }
  }
  return 0
}
set hold_before [worst_holds]
set clock_steps [route_clock_balance]
if {[hold_worse $hold_before]} {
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
set hold_before [worst_holds]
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
if {[hold_worse $hold_before]} {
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

# every change must be a threshold swap in place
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
utl::info FLW 185 "route ECO: after, [slack_figures]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 -format end

# Hold is repaired by the detailed-route hook, which routes its cells in its
# own session. A router started in this session on the routed top stopped
# after 75 minutes with DRT-1231 on a pin of an untouched net (a trial on run
# release4's routed database with five hold cells), so hold misses left here
# are reported for sign-off and not repaired.
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
