# Repair on the routed design
# The repairs on global routes can leave hold, slew and capacitance misses
# once the top is routed. They are repaired here on extracted parasitics, and
# detailed_route is called again in this session, which keeps every wire that
# the repair leaves in place and routes the rest. A router started anew on a
# routed database stops with DRT-0206, so this cannot be a stage of its own.
# The second route costs a third of the first or more, so it runs only on a
# miss.

# Parasitics come from a copy extracted in a session of its own, since an
# extraction here drops the router's patches from the database that the flow
# writes after this hook (release1: 37,118 deck markers, M2 shapes missing
# from the GDS).
source flow/common/routed_spef.tcl

routed_spef 5_2_route_first
utl::info FLW 170 "routed repair: before, [slack_figures]"

set block [ord::get_db_block]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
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
  repair_design -slew_margin 10 -cap_margin 10
  global_route -end_incremental

  # Then hold, on the extracted parasitics, with the flow's margin, which the
  # route stage does not see as HOLD_SLACK_MARGIN. Setup repair here stopped
  # with a crash in the router's pin access (signal 11 in
  # FlexPA::updateDirtyInsts), so setup is left to the margin on global
  # routes.
  est::set_parasitics_src detailed_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin 10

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
