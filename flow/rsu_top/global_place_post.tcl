source flow/common/supplies.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# port paths into clock gates
# A clock gate is clocked well ahead of the port registers, so no input port
# may reach a gate's functional enable through logic alone. The cone of each
# ENA pin is walked back to registers, macros, slices and ports.
proc cone_ports {net} {
  if {[dict exists $::cone_seen $net]} {
    return [dict get $::cone_seen $net]
  }
  dict set ::cone_seen $net {}
  set ports [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    $bterm getName
  }]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[cone_ports [$input getNet]]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set ::cone_seen $net $ports
  return $ports
}

set ::cone_seen [dict create]
set gate_count 0
set reached [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gate_count
  set enable [$inst findITerm ENA]
  if {[$enable getNet] eq "NULL"} continue
  foreach port [cone_ports [$enable getNet]] {
    dict lappend reached $port [$inst getName]
  }
}
dict for {port gates} $reached {
  puts "port gates: $port reaches the enable of [llength $gates] clock gates, [lindex $gates 0] among them"
}
if {[dict size $reached]} {
  utl::error FLW 150 "port gates: [dict size $reached] input ports reach clock-gate enables"
}
puts "port gates: no input port reaches the enable of any of $gate_count clock gates"

# A valid or ready input may set flags, pointers and counts, but no wide
# register enable: each reaches 16 registers at most.
proc cone_registers {net} {
  if {[dict exists $::fanout_seen $net]} {
    return {}
  }
  dict set ::fanout_seen $net 1
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[cone_registers [$output getNet]]
      }
    }
  }
  return $found
}

set wide {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![string match {*_valid} $name] && ![string match {*_ready} $name] && ![string match {*_req} $name]} continue
  set ::fanout_seen [dict create]
  set registers [lsort -unique [cone_registers [$bterm getNet]]]
  puts "port gates: $name reaches [llength $registers] registers"
  if {[llength $registers] > 16} {
    lappend wide $name
  }
}
if {[llength $wide]} {
  utl::error FLW 152 "port gates: [join $wide] reach more than 16 registers"
}

# input buffers at their pins
# Placed by their loads, port buffers stood up to 85 um from their pins, and
# the port drove that wire with the budget's external driver. Each input's
# buffer moves to its pin, gets a strong size and is kept from repair, so
# that the wire past it is the design's own. The scan inputs are left as they
# are, because the tree stage stitches the chains again from their ports.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set core [$block getCoreArea]
set clock_ports {clk_core clk_reg}
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads]} continue
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $inst swapMaster $buffer_master
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}
puts "port buffers: $moved input buffers moved to their pins; no port buffer on [join $unbuffered]"
global_connect
