# usage: CHECK_DB=placed.odb CHECK_CONFIG=flow/rsu_slice/config.mk [CHECK_GLOBAL=1] openroad -exit scripts/check_floorplan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS: $text"
}

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# targets
set utilisation_range {50.0 60.0}
set halo 2.0
set chain_count 4
set chain_limit 2000
set scan_clock clk_core
set top_layer M5
set port_edge north

# settings, then routing layers
foreach {name wanted} [list MAX_ROUTING_LAYER $top_layer MIN_CLK_ROUTING_LAYER M4 SCAN_CHAINS $chain_count \
    MACRO_ROWS_HALO_X [format %g $halo] MACRO_ROWS_HALO_Y [format %g $halo]] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    miss "setting $name is not $wanted"
  }
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set top_straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        miss "$supply has a wire on [$layer getName]"
      }
      if {[$layer getName] eq $top_layer} {
        incr top_straps
      }
    }
  }
  if {$top_straps == 0} {
    miss "$supply has no $top_layer straps"
  }
  if {[llength [[$block findBTerm $supply] getBPins]] == 0} {
    miss "$supply has no supply pins"
  }
}

# utilisation
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "utilisation %.1f%%" $utilisation]
lassign $utilisation_range low high
if {$utilisation < $low || $utilisation > $high} {
  miss [format "utilisation %.1f%% outside %.0f to %.0f%%" $utilisation $low $high]
}

# bank columns: bank 0 mirrored at the west edge, bank 1 at the east edge,
# every macro's pins facing the middle
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  miss "[llength $macros] macros, expected 8"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set bank [lindex [regexp -all -inline {\d+} $name] 0]
  set wanted [expr {$bank == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    miss "$name is [$inst getOrient], expected $wanted"
  }
  if {($bank == 0 && [$box xMin] != [$core xMin]) || ($bank == 1 && [$box xMax] != [$core xMax])} {
    miss "$name is not against its bank's core edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($pin_x - $box_x) * ($middle - $box_x) <= 0} {
    miss "$name has its pins facing away from the middle"
  }
}

# legal macros: inside the core, apart, on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] is not inside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      miss "[$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin of every instance on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  miss "[llength $open_supplies] supply pins unconnected, first [lindex $open_supplies 0]"
}

# keep-outs: no cell and no row within the halo of a macro
proc overlapping {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Global placement leaves repair buffers where they were inserted, so cells
# are held to the halos only once they are legalised; the rows hold it before.
set legal [expr {![info exists ::env(CHECK_GLOBAL)]}]
set reach [expr {round($halo * $micron)}]
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  foreach other [$block getInsts] {
    if {!$legal || [[$other getMaster] isBlock]} {
      continue
    }
    if {[overlapping $keepout [corners [$other getBBox]]]} {
      miss "[$other getName] lies within the halo of [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlapping $keepout [corners [$row getBBox]]]} {
      miss "row [$row getName] runs within the halo of [$inst getName]"
    }
  }
}

# pins: all on the port edge, over the middle, clock at the centre
set die [$block getDieArea]
set west [expr {[$core xMin] + round((16.72 + $halo) * $micron)}]
set east [expr {[$core xMax] - round((16.72 + $halo) * $micron)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "pin [$bterm getName] is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] != [$die yMax]} {
    miss "pin [$bterm getName] is not on the $port_edge edge"
  } elseif {[$box xMin] < $west || [$box xMax] > $east} {
    miss "pin [$bterm getName] is not between the bank columns"
  }
  if {[$bterm getName] eq "clk_core" && abs([$box xCenter] - ($west + $east) / 2) > $micron} {
    miss "clk_core is [format %.1f [um [expr {[$box xCenter] - ($west + $east) / 2}]]] um off the centre"
  }
}

# scan chains
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      lappend loads {*}[buffered_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffered_ports {net} {
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend ports {*}[buffered_ports [[$inst findITerm Y] getNet]]
    }
  }
  return $ports
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_source [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      return [clock_source [$inst findITerm A]]
    }
    return "[$inst getName] ($master)"
  }
  return "none"
}

set enabled {}
foreach load [buffered_loads [[$block findBTerm scan_en] getNet]] {
  if {[[$load getMTerm] getName] eq "SE"} {
    dict set enabled [[$load getInst] getName] 1
  }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  while 1 {
    if {[lsearch -exact [lmap port [buffered_ports $net] {$port getName}] "scan_out\[$chain\]"] >= 0} {
      break
    }
    set next [lsearch -all -inline -not -exact [lmap load [buffered_loads $net] {
      expr {[[$load getMTerm] getName] eq "SI" ? $load : ""}}] ""]
    if {[llength $next] != 1} {
      miss "chain $chain breaks after $length flops ([llength $next] scan inputs follow)"
      break
    }
    set flop [[lindex $next 0] getInst]
    if {[dict exists $chained [$flop getName]]} {
      miss "chain $chain meets [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set source [clock_source [$flop findITerm CLK]]
    if {$source ne $scan_clock} {
      miss "chain $chain holds [$flop getName], clocked from $source"
    }
    if {![dict exists $enabled [$flop getName]]} {
      miss "[$flop getName] does not take its scan enable from scan_en"
    }
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length > $chain_limit} {
    miss "chain $chain holds $length flops, over $chain_limit"
  }
}
puts "scan chains: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "chains are not balanced: $lengths"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
      && ![dict exists $chained [$inst getName]]} {
    miss "[$inst getName] ([$master getName]) is in no chain"
  }
}

if {$misses} {
  puts "check_floorplan: FAIL ($misses misses)"
  exit 1
}
puts "check_floorplan: PASS"
