# Slices 0 to 3 carry chains 0 to 15 inside their own layouts. The top's core
# domain gets chains 16 to 21 and its clk_reg domain chain 22, so that no chain
# mixes clocks. Core chains are cut into strips by x and run serpentine in y
# from the south edge, where their ports are.
set block [ord::get_db_block]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flip-flop that a synchroniser's first stage feeds, through the
# inverter or reset gate that its synchronous reset puts in front of D
proc sync_follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  utl::error FLW 101 "scan: no second stage after [$inst getName]"
}

set domains [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 102 "scan: [$inst getName] is clocked from '$root', not clk_core or clk_reg"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# chain plan: first chain, count and flops of each domain
set plan [list [list 16 6 [dict get $domains clk_core]] [list 22 1 [dict get $domains clk_reg]]]

foreach entry $plan {
  lassign $entry first count flops
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total < $count} {
    utl::error FLW 103 "scan: $total flops for chains $first to [expr {$first + $count - 1}]"
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set chain [expr {$first + $strip}]
    set members [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
    set chain_insts [lmap member $order { lindex $member 0 }]

    # a synchroniser's second stage follows its first, so no chain ends there
    foreach inst $chain_insts {
      foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {![string match $pattern [$inst getName]]} continue
        set follower [sync_follower $inst]
        set at [lsearch -exact $chain_insts $follower]
        if {$at < 0} {
          utl::error FLW 104 "scan: [$inst getName] and [$follower getName] lie in different chains"
        }
        set chain_insts [lreplace $chain_insts $at $at]
        set chain_insts [linsert $chain_insts [expr {[lsearch -exact $chain_insts $inst] + 1}] $follower]
      }
    }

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

    # The RTL ties scan_out low, through a buffer from a shared tie cell.
    # Both go once nothing else reads them.
    set net [$scan_out getNet]
    $scan_out connect $previous
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} break
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        break
      }
      if {![string match BUF* $master]} {
        utl::error FLW 105 "scan: [$scan_out getName] was driven by [$driver getName] ($master), not a tie"
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
    puts "scan: chain $chain holds [llength $chain_insts] flops"
  }
}
