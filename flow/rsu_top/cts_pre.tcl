# Clock wires are estimated with the resistance and capacitance per um that
# the config gives (CLOCK_WIRE_RC), in place of the platform's.
set_wire_rc -clock {*}$::env(CLOCK_WIRE_RC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk_core]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# top macros off the tree
# The staging and table macros are taken off the clock before the tree is
# built, as in the slice, and hung on a branch of the top tree after it.
set macro_pins [lmap pin [$clock_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {![$master isBlock] || [$master getName] eq "rsu_slice"} continue
  set pin
}]
set macro_clock [odb::dbNet_create $block macro_clock]
foreach pin $macro_pins {
  $pin disconnect
  $pin connect $macro_clock
}

source flow/rsu_top/clock_tree.tcl
set ::clock_parasitics placement

# slice clock pins
set slice_pins [dict create]
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] getName] eq "rsu_slice"} {
    lassign [$pin getAvgXY] found x y
    dict set slice_pins [[$pin getInst] getName] [list $pin $x $y]
  }
}
if {[dict size $slice_pins] != 4} {
  utl::error FLW 141 "cts: expected four slice clock pins on clk_core, found [dict size $slice_pins]"
}

# stem
# The trunk runs from the port straight north to the middle of the band,
# between the clock pins of the lower and upper slices, with a buffer about
# every 100 um. Shorter stages cost more in buffers than they save in wire.
set port_box [[$block findBTerm clk_core] getBBox]
set center_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pin_ys [lmap {name pin} $slice_pins { lindex $pin 2 }]
set center_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set stem_start [expr {[$port_box yMax] + 2 * $micron}]
set stages [expr {max(1, round(($center_y - $stem_start) / (100.0 * $micron)))}]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set y [expr {$stem_start + $stage * ($center_y - $stem_start) / double($stages)}]
  set net [clock_buffer clock_trunk_stem$stage $trunk_master $center_x $y $net]
}
set center_net $net

# legs
# Each leg is a chain of buffers along the band's middle line, in an even
# number of equal steps of about 30 um, and every leg covers the path of the
# farthest pin. A pin near the centre gets a chain that runs back and forth
# beside it. Pins at one x, those of the two west slices, share a chain and
# get a tail each. With a buffer only at each end, the west legs of run
# route5 were routed 176 and 193 um long over M2 to M7, against 120 um
# placed, and their pins came 31 and 41 ps after the east ones.
set path 0
dict for {name pin} $slice_pins {
  set path [expr {max($path, abs([lindex $pin 1] - $center_x))}]
}
set steps [expr {2 * max(1, round($path / (60.0 * $micron)))}]
set legs [dict create]
dict for {name pin} $slice_pins {
  dict lappend legs [expr {round([lindex $pin 1] / double($micron))}] $name
}
dict for {column names} $legs {
  set pin_x [lindex [dict get $slice_pins [lindex $names 0]] 1]
  set direction [expr {$pin_x >= $center_x ? 1 : -1}]
  set reach [expr {abs($pin_x - $center_x)}]
  set label [join $names _]
  set net [clock_buffer clock_trunk_head_$label $trunk_master $center_x $center_y $center_net]
  for {set step 1} {$step < $steps} {incr step} {
    if {$reach > $path / 2} {
      set x [expr {$center_x + $direction * $step * $reach / double($steps)}]
    } else {
      set x [expr {$pin_x + ($step % 2) * $direction * ($path - $reach) / double($steps)}]
    }
    set net [clock_buffer clock_trunk_leg${step}_$label $trunk_master $x $center_y $net]
  }
  foreach name $names {
    set iterm [lindex [dict get $slice_pins $name] 0]
    set tail [clock_buffer clock_trunk_tail_$name $trunk_master $pin_x $center_y $net]
    $iterm disconnect
    $iterm connect $tail
  }
}
puts "clock trunk: [dict size $legs] legs of $steps steps, [format %.1f [expr {$path / double($steps) / $micron}]] um each"

# middle of a set of pins
proc pin_middle {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# flops of one gate in groups at most 80 um long, cut at a gap of 20 um or
# more where there is one, else at the middle
proc gate_groups {pins} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= 80 * $micron} {
    return [list $pins]
  }
  set along [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list apply {{along a b} {
    expr {[lindex [$a getAvgXY] $along] - [lindex [$b getAvgXY] $along]}
  }} $along] $pins]
  set places [lmap pin $sorted { lindex [$pin getAvgXY] $along }]
  set cut 0
  set widest 0
  for {set index 1} {$index < [llength $places]} {incr index} {
    set gap [expr {[lindex $places $index] - [lindex $places $index-1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$widest < 20 * $micron} {
    set middle [expr {([lindex $places 0] + [lindex $places end]) / 2}]
    set cut 1
    while {[lindex $places $cut] < $middle} {
      incr cut
    }
  }
  concat [gate_groups [lrange $sorted 0 $cut-1]] [gate_groups [lrange $sorted $cut end]]
}

# clock gates
# Each clock gate is upsized and placed in the middle of its flops. A gate
# whose flops spread over more than 80 um gets a copy for each group of them,
# split where they lie apart or else in halves. Placed by their enable logic,
# gates stood up to 145 um from their flops, and the widest gated tree, 538
# flops over 265 um behind one gate, was the slowest branch of the top by
# about 70 ps. In run route3, 80 um strips by count left one flop of
# u_crossbar.g_slice[2] 100 um from its leaf buffer, with 90 ps of clock slew
# at TT.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set gate_copies 0
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set flops [lmap pin [$gated_net getITerms] {
    if {![$pin isInputSignal]} continue
    set pin
  }]
  $inst swapMaster $gate_master
  set part 0
  foreach group [gate_groups $flops] {
    if {$part == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_part$part"]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$gate findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr gate_copies
    }
    lassign [pin_middle $group] x y
    $gate setLocation [expr {int($x - [$gate_master getWidth] / 2)}] [expr {int($y - [$gate_master getHeight] / 2)}]
    $gate setPlacementStatus PLACED
    incr part
  }
}
puts "clock gates: [llength $gates] gates, $gate_copies copies"

# enable drivers at their gates
# A gate placed among its flops can stand far from the cell that drives its
# enable. In run route2 the enable of u_wb_ingress.g_entry[0] ran 200 um from
# the mwb_valid port to its AND gate and back to the gates, and missed setup
# by 19 ps. Each gate more than 20 um from that cell gets a copy of it at its
# side, and a cell left without loads is removed.
set enable_copies 0
foreach gate [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}] {
  set enable [$gate findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set source [driver $net]
  if {$source eq "NULL"} continue
  set cell [$source getInst]
  set master [$cell getMaster]
  set outputs [lmap pin [$cell getITerms] {
    if {![$pin isOutputSignal]} continue
    set pin
  }]
  if {[$master isSequential] || [$master isBlock] || [llength $outputs] != 1} continue
  lassign [$gate getLocation] gate_x gate_y
  lassign [$cell getLocation] cell_x cell_y
  if {abs($gate_x - $cell_x) + abs($gate_y - $cell_y) <= 20 * $micron} continue
  set copy [odb::dbInst_create $block $master "[$cell getName]_enable[incr enable_copies]"]
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_enable$enable_copies"]
  [$copy findITerm [[$source getMTerm] getName]] connect $copy_net
  $enable disconnect
  $enable connect $copy_net
  $copy setLocation [expr {$gate_x - [$master getWidth]}] $gate_y
  $copy setPlacementStatus PLACED
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $enable_copies enable drivers copied to their gates"

# top tree
# Every other clk_core sink moves to the top tree. Its root at the centre
# drives the clock gates and four buffers, one for the ungated flops of each
# quarter around their middle, so that each branch can be delayed on its own
# once the tree is built. With one buffer for all 1,300 ungated flops, theirs
# was the slowest branch by 100 ps. The tree builder leaves alone a net that
# is driven by a buffer of its own kind, so the trunk stays as placed, and
# only the root and the ungated buffers are marked as netlist cells.
set gate_pins {}
set ungated_pins {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[$inst getName] eq "clock_trunk_stem0"} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $pin
  } else {
    lappend ungated_pins $pin
  }
}
set top_net [clock_buffer top_clock $trunk_master $center_x $center_y $center_net]
foreach pin $gate_pins {
  $pin disconnect
  $pin connect $top_net
}

# The release output's read pointers launch rel_data, whose budget counts
# from the mean arrival. On the quarter around them they came 34 ps after the
# mean in run route5 (rel_data[41] -14.5 ps at sign-off), so they get a
# branch of their own, balanced early like the release FIFO entries.
set release_pins {}
set other_pins {}
foreach pin $ungated_pins {
  if {[string match u_release_merge.out_read_q* [[$pin getInst] getName]]} {
    lappend release_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if {![llength $release_pins]} {
  utl::error FLW 190 "clock tree: no u_release_merge.out_read_q register on the top tree"
}
set ungated_pins $other_pins
lassign [pin_middle $release_pins] x y
set net [clock_buffer top_ungated_release $trunk_master $x $y $top_net]
[$block findInst top_ungated_release] setSourceType NETLIST
foreach pin $release_pins {
  $pin disconnect
  $pin connect $net
}

lassign [pin_middle $ungated_pins] middle_x middle_y
set quarters [dict create]
foreach pin $ungated_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend quarters [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}] $pin
}
dict for {quarter pins} $quarters {
  lassign [pin_middle $pins] x y
  set net [clock_buffer top_ungated$quarter $trunk_master $x $y $top_net]
  [$block findInst top_ungated$quarter] setSourceType NETLIST
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}
set top_root [$block findInst top_clock]
$top_root setSourceType NETLIST

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set slice_arrival [lmap {name pin} $slice_pins { format %.1f [clock_arrival [lindex $pin 0]] }]
puts "clock trunk: slice pins at [join $slice_arrival " "] ps"
