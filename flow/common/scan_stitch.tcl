# Each chain runs down the west half of its strip and back up the east half,
# so that both of its ends lie near the port edge (north, or south with
# SCAN_FROM_SOUTH). Within a half, the flops of one clock gate stay together,
# because every hop between gated branches needs hold buffers.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set from_south [expr {[info exists ::env(SCAN_FROM_SOUTH)] && $::env(SCAN_FROM_SOUTH)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 1 "scan: $total scan flops for $chain_count chains"
}

# by clock net, nets in order of their mean height, flops in order of height
proc gated_order {entries direction} {
  set heights {}
  foreach entry $entries {
    dict lappend heights [lindex $entry 3] [lindex $entry 2]
  }
  set keyed [lmap entry $entries {
    set group [dict get $heights [lindex $entry 3]]
    linsert $entry end [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
  }]
  return [lsort -real $direction -index 4 [lsort -integer $direction -index 2 $keyed]]
}

# A synchroniser's first stage is followed by its second, and never ends a
# chain. QN flops reach the second stage through an inverter.
proc scan_follower {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} {
      return $inst
    }
    if {$depth == 0 && $pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [scan_follower [[$inst findITerm Y] getNet] 1]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc drop_tied {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      drop_tied $input
    } else {
      utl::error FLW 3 "scan: a scan output was tied through [$inst getName] ($master)"
    }
  }
  odb::dbNet_destroy $net
}

set first_stages {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
  foreach entry $flops {
    set inst [lindex $entry 0]
    foreach pattern $::env(SCAN_SYNC_FIRST) {
      if {[string match $pattern [$inst getName]]} {
        dict set first_stages [$inst getName] [scan_follower [[$inst findITerm QN] getNet]]
      }
    }
  }
}

# chains by location, strips of equal count from west to east
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [expr {$chain * $total / $chain_count}]
  set end [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $start $end]
  set middle [expr {[llength $strip] / 2}]
  set down [expr {$from_south ? "-increasing" : "-decreasing"}]
  set up [expr {$from_south ? "-decreasing" : "-increasing"}]
  set order [concat \
    [gated_order [lrange $strip 0 [expr {$middle - 1}]] $down] \
    [gated_order [lrange $strip $middle end] $up]]
  lappend chains [lmap entry $order {lindex $entry 0}]
}

dict for {name follower} $first_stages {
  if {$follower eq "NULL"} {
    utl::error FLW 2 "scan: no second stage found after $name"
  }
  set chains [lmap chain_insts $chains {lsearch -all -inline -exact -not $chain_insts $follower}]
  set first [$block findInst $name]
  set chains [lmap chain_insts $chains {
    set at [lsearch -exact $chain_insts $first]
    expr {$at < 0 ? $chain_insts : [linsert $chain_insts [expr {$at + 1}] $follower]}
  }]
}

if {[dict size $first_stages]} {
  puts "scan: [dict size $first_stages] synchroniser first stages, each followed by its second"
}

# stitching
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_insts [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $chain_insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the RTL ties scan_out low; the tie and its buffers go with the old net
  set tied [$scan_out getNet]
  $scan_out connect $previous
  drop_tied $tied
  puts "scan: chain $chain holds [llength $chain_insts] flops"
}
