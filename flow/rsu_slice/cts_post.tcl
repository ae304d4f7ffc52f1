# bank clock branch
# The macros are clocked about 60 ps ahead of the flops, which gives back
# their 50 ps hold and part of the read path. Each macro gets a buffer at its
# clock pin, fed from the ungated tree net that should bring it nearest that
# time. A net behind a clock gate would stop the macro whenever the gate is
# closed, so only the nets that feed the gates, and those above them, serve.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

source flow/common/clock_procs.tcl

set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_arrivals [clock_arrival [$inst findITerm CLK]]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set target [expr {$flop_mean - 60.0}]

# taps: each net that feeds a clock gate, and every net above it
set taps {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![dict exists $taps [$net getName]]} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    lassign [[$source getInst] getLocation] x y
    dict set taps [$net getName] [list $net [clock_arrival $source] $x $y]
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc nearest_tap {taps x y wanted micron} {
  set best ""
  set best_miss 1e18
  dict for {name tap} $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)}]
    set miss [expr {abs($arrival + 25.0 + 0.15 * $distance - $wanted)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $net
    }
  }
  return $best
}

# a buffer at each macro, on the tap whose arrival, plus the buffer and a
# rough 0.15 ps/um of wire, comes nearest the target
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set bank_clock [$block findNet bank_clock]
set buffers {}
foreach iterm [$bank_clock getITerms] {
  set macro [$iterm getInst]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {int($pin_x + $outward * 3 * $micron)}]
  set y [expr {int($pin_y)}]

  set name [string map {\\ "" [ _ ] _ . _} [$macro getName]]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [nearest_tap $taps $x $y $target $micron]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend buffers [list $buffer $iterm $x $y]
}

# Three rounds of correction from the measured arrivals, since the wire
# estimate is rough and the taps are far apart in time. Each macro keeps the
# best tap that it was measured on.
set wanted [dict create]
set best [dict create]
foreach entry $buffers {
  dict set wanted [lindex $entry 0] $target
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $buffers {
    lassign $entry buffer iterm x y
    set input [$buffer findITerm A]
    set late [expr {[clock_arrival $iterm] - $target}]
    if {![dict exists $best $buffer] || abs($late) < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list [$input getNet] [expr {abs($late)}]]
    }
    dict set wanted $buffer [expr {[dict get $wanted $buffer] - $late}]
    $input disconnect
    $input connect [nearest_tap $taps $x $y [dict get $wanted $buffer] $micron]
  }
}
dict for {buffer choice} $best {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $choice 0]
  puts [format "bank clock: %s from %s, %.1f ps off" [$buffer getName] [[lindex $choice 0] getName] [lindex $choice 1]]
}
odb::dbNet_destroy $bank_clock
detailed_placement

# port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(POST_CTS_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "bank clock: flops at %.1f ps on average, target %.1f ps" $flop_mean $target]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    puts [format "bank clock: %s at %.1f ps" [$inst getName] [clock_arrival [$inst findITerm clk]]]
  }
}
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
