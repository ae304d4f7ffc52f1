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

# clock gate branches
# The tree builder sets the delay ahead of each clock gate from its own
# estimate of the tree below the gate, and the registers of run route7 came
# out 102 ps apart at SS (76 ps in run route6, on a placement that differed
# by about 1 um a cell). Each gate is therefore moved on its own path by whole
# buffers, until the mean arrival of its registers is within 12 ps of the
# mean of all registers: a late gate is taken up past the buffers ahead of
# it, and an early one gets delay buffers at its clock pin. Gates are not
# moved to other branches, because the wire and load added there shift every
# gate below. This is done after the macro buffers are hung on the tree,
# since they load the taps above some of the gates. Buffers that no gate uses
# any more are left unloaded and are removed before global routing.
proc gate_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend flops $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flops {*}[gate_flops [$output getNet]]
      }
    }
  }
  return $flops
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set gates {}
set all_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [$inst findITerm CLK] [gate_flops [[$inst findITerm GCLK] getNet]]
  } elseif {[string match SDFH* $master]} {
    lappend all_flops [$inst findITerm CLK]
  }
}
set gates_wanted [mean_arrival $all_flops]

set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_count 0
set step 20.0
for {set round 0} {$round < 4} {incr round} {
  set means {}
  set moves 0
  foreach {pin flops} $gates {
    set flops_mean [mean_arrival $flops]
    lappend means $flops_mean
    set miss [expr {$gates_wanted - $flops_mean}]
    if {abs($miss) < 12.0} {
      continue
    }
    set count [expr {max(-4, min(4, round($miss / $step)))}]
    while {$count < 0} {
      set source [driver [$pin getNet]]
      if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        break
      }
      set above [[[$source getInst] findITerm A] getNet]
      $pin disconnect
      $pin connect $above
      incr count
      incr moves
    }
    lassign [$pin getAvgXY] found x y
    while {$count > 0} {
      set name clock_gate_delay[incr delay_count]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setSourceType TIMING
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      incr count -1
      incr moves
    }
  }
  puts [format "clock gates: round %d, register means %.1f to %.1f ps, wanted %.1f ps, %d moves" \
    $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $gates_wanted $moves]
  if {!$moves} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set means [lmap {pin flops} $gates { mean_arrival $flops }]
puts [format "clock gates: register means %.1f to %.1f ps, wanted %.1f ps, %d delay buffers added" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $gates_wanted $delay_count]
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
