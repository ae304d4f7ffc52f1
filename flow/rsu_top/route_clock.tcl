# Clock balance on the routed top by threshold steps
# The tree is balanced on estimates and on global routes; once routed and
# extracted, its parts drift. Run release4 on extraction: the slices'
# registers 22 to 31 ps after the top's, after the west trunk leg's detour;
# the top's own registers from 489.3 ps (u_release_merge.load_q, on a level-1
# buffer of its branch) to 594.2 ps (a crossbar leaf of slice 2), so flat
# skew 118.7 ps and insertion 608.0 ps. Here clock buffers step one threshold
# at a time (RVT, LVT, SLVT share every shape but the threshold layer), so no
# wire moves:
# - the trunk's own buffers (those that clock only slice pins) until the
#   slices' mean register arrival (pin arrival plus the slice's insertion from
#   its views) meets the mean arrival at the top's registers to within
#   ROUTE_PATCH_TRUNK_TOLERANCE ps;
# - the top's registers later than ROUTE_PATCH_CLOCK_LATEST ps get the
#   lowest buffer above them that clocks no register earlier than the window
#   one step faster, and those earlier than the window (LATEST less
#   ROUTE_PATCH_CLOCK_SPREAD) the lowest buffer that clocks no register later
#   than the window one step slower.
# Arrivals are the latest rising arrivals at the slow corner, without
# derates, on the extracted parasitics; flat timing gave the same figures to
# 0.5 ps on release4.

source flow/rsu_top/clock_tree.tcl

# SLVT masters and their timing, for both corners of a session; the flow's
# own libraries are LVT and RVT. Read once in a session, since the detailed
# route stage reads them ahead of the router and again in its hook.
proc read_slvt {} {
  if {[info exists ::slvt_read]} {
    return
  }
  foreach name {ROUTE_PATCH_LEF ROUTE_PATCH_WC_LIBS ROUTE_PATCH_BC_LIBS} {
    if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
      utl::error FLW 188 "route clock: $name is not set"
    }
    foreach file $::env($name) {
      if {![file exists $file]} {
        utl::error FLW 188 "route clock: $name names $file, which does not exist"
      }
    }
  }
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(ROUTE_PATCH_LEF)
  }
  foreach corner {WC BC} {
    foreach file $::env(ROUTE_PATCH_${corner}_LIBS) {
      read_liberty -corner $corner $file
    }
  }
  set ::slvt_read 1
}

# the next threshold of a master, faster (down) or slower (up), or ""
proc vt_twin {master direction} {
  set ladder {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set at [lsearch $ladder $vt]
  set next [expr {$direction eq "down" ? $at + 1 : $at - 1}]
  if {$next < 0 || $next >= [llength $ladder]} {
    return ""
  }
  set twin $stem[lindex $ladder $next]
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Every clock sink of clk_core at the top: the top's registers (reg), the
# slices' clock pins (slice); with the chain of cells that drive each, from
# the sink up to the port. A sink whose chain ends elsewhere is not counted.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "rsu_slice"} {
      set kind slice
    } elseif {[$master isSequential] && ![string match ICG* $name] && ![string match fake* $name]} {
      set kind reg
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set chain {}
      set root ""
      for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
          set root [$bterm getName]
        }
        if {$root ne ""} break
        set source [driver $net]
        if {$source eq "NULL"} break
        set cell [$source getInst]
        lappend chain $cell
        set net NULL
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            set net [$input getNet]
          }
        }
        if {$net eq "NULL"} break
      }
      if {$root eq $port} {
        lappend sinks [list $kind $iterm $chain]
      }
    }
  }
  if {![llength $sinks]} {
    utl::error FLW 200 "route clock: no clock sinks of $port"
  }
  return $sinks
}

proc sink_arrivals {sinks} {
  lmap sink $sinks { clock_arrival [lindex $sink 1] }
}

# which sinks each buffer of the tree clocks, by index
proc buffer_sinks {sinks} {
  set below [dict create]
  set index 0
  foreach sink $sinks {
    foreach cell [lindex $sink 2] {
      dict lappend below $cell $index
    }
    incr index
  }
  return $below
}

proc step_cell {cell twin} {
  set name [$cell getName]
  set master [[$cell getMaster] getName]
  replace_cell [get_cells $name] $twin
  lappend ::route_clock_steps [list $name $master $twin]
}

# the trunk: the slices' mean register arrival against the top's
proc trunk_balance {sinks insertion tolerance} {
  set below [buffer_sinks $sinks]
  set slices {}
  set regs {}
  set index 0
  foreach sink $sinks {
    lappend [expr {[lindex $sink 0] eq "slice" ? "slices" : "regs"}] $index
    incr index
  }
  set trunk {}
  dict for {cell indices} $below {
    set only_slices 1
    foreach index $indices {
      if {$index ni $slices} {
        set only_slices 0
      }
    }
    if {$only_slices && [string match BUF* [[$cell getMaster] getName]]} {
      lappend trunk $cell
    }
  }
  set trunk [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk]
  set top_mean [mean [lmap index $regs { clock_arrival [lindex $sinks $index 1] }]]
  for {set steps 0} {$steps < 64} {incr steps} {
    set offsets [dict create]
    foreach index $slices {
      dict set offsets $index [expr {[clock_arrival [lindex $sinks $index 1]] + $insertion - $top_mean}]
    }
    set offset [mean [dict values $offsets]]
    utl::info FLW 201 [format "route clock: slices' registers %s ps from the top's (mean %.1f ps), top mean %.1f ps" \
      [join [lmap value [dict values $offsets] { format %+.1f $value }] " "] $offset $top_mean]
    if {abs($offset) <= $tolerance} break
    set direction [expr {$offset > 0 ? "down" : "up"}]
    set best ""
    set best_score 0.0
    foreach cell $trunk {
      if {[vt_twin [[$cell getMaster] getName] $direction] eq ""} continue
      set score 0.0
      foreach index [dict get $below $cell] {
        set score [expr {$score + [dict get $offsets $index]}]
      }
      if {$direction eq "up"} {
        set score [expr {-$score}]
      }
      if {$best eq "" || $score > $best_score} {
        set best $cell
        set best_score $score
      }
    }
    if {$best eq ""} {
      utl::warn FLW 202 "route clock: no trunk buffer left to step $direction"
      break
    }
    set master [[$best getMaster] getName]
    step_cell $best [vt_twin $master $direction]
    # a step that overshoots further than the offset before it goes back
    set after [mean [lmap index $slices { expr {[clock_arrival [lindex $sinks $index 1]] + $insertion - $top_mean} }]]
    if {abs($after) > abs($offset)} {
      replace_cell [get_cells [$best getName]] $master
      set ::route_clock_steps [lrange $::route_clock_steps 0 end-1]
      break
    }
  }
}

# the top's registers into the window [latest - spread, latest]
proc window_trim {sinks latest spread margin} {
  set below [buffer_sinks $sinks]
  set earliest [expr {$latest - $spread}]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set arrivals [sink_arrivals $sinks]
    set stepped [dict create]
    set outside 0
    set index 0
    foreach sink $sinks arrival $arrivals {
      set kind [lindex $sink 0]
      incr index
      if {$kind ne "reg"} continue
      if {$arrival > $latest} {
        set direction down
      } elseif {$arrival < $earliest} {
        set direction up
      } else {
        continue
      }
      incr outside
      foreach cell [lindex $sink 2] {
        if {[dict exists $stepped [$cell getName]]} break
        set master [[$cell getMaster] getName]
        if {![string match BUF* $master]} continue
        set twin [vt_twin $master $direction]
        if {$twin eq ""} continue
        set times [lmap below_index [dict get $below $cell] { lindex $arrivals $below_index }]
        set kinds [lmap below_index [dict get $below $cell] { lindex $sinks $below_index 0 }]
        if {"slice" in $kinds} break
        if {$direction eq "down" && [tcl::mathfunc::min {*}$times] < $earliest + $margin} break
        if {$direction eq "up" && [tcl::mathfunc::max {*}$times] > $latest - $margin} break
        dict set stepped [$cell getName] 1
        step_cell $cell $twin
        break
      }
    }
    utl::info FLW 203 [format "route clock: pass %d, %d registers outside %.1f to %.1f ps, %d buffers stepped" \
      $pass $outside $earliest $latest [dict size $stepped]]
    if {![dict size $stepped]} break
  }
  set arrivals {}
  foreach sink $sinks arrival [sink_arrivals $sinks] {
    if {[lindex $sink 0] eq "reg"} {
      lappend arrivals $arrival
    }
  }
  utl::info FLW 204 [format "route clock: the top's registers from %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}

proc route_clock_balance {} {
  foreach name {ROUTE_PATCH_TRUNK_TOLERANCE ROUTE_PATCH_CLOCK_LATEST ROUTE_PATCH_CLOCK_SPREAD} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      utl::error FLW 205 "route clock: $name is not a number"
    }
  }
  set ::route_clock_steps {}
  set sinks [clock_sinks clk_core]
  trunk_balance $sinks [slice_clock_insertion] $::env(ROUTE_PATCH_TRUNK_TOLERANCE)
  window_trim $sinks $::env(ROUTE_PATCH_CLOCK_LATEST) $::env(ROUTE_PATCH_CLOCK_SPREAD) 10.0
  foreach step $::route_clock_steps {
    utl::info FLW 206 "route clock: [lindex $step 0] from [lindex $step 1] to [lindex $step 2]"
  }
  return [llength $::route_clock_steps]
}
