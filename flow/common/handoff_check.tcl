# The views of one level are read back as the chip reads them, from the
# hand-off folder alone and without the database.
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
suppress_message STA 1212

proc fail {text} {
  puts "handoff: $text"
  exit 1
}
source flow/common/annotation.tcl

# kit and macro abstracts, slow libraries, the netlist
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
if {![llength $ports]} {
  fail "$design.v has no signal ports"
}

# parasitics
# Every driver without parasitics must be one with no load, such as the clock
# tree's dummy loads and the unread outputs of a slice pair.
read_spef $views/${design}_SS.spef
report_parasitic_annotation -report_unannotated > $work/$design.annotation
set annotation [parasitic_annotation $work/$design.annotation fail]
if {[llength [dict get $annotation partial]] > 0} {
  fail "${design}_SS.spef leaves [llength [dict get $annotation partial]] drivers partly annotated"
}
if {[llength [dict get $annotation loaded]] > 0} {
  fail "${design}_SS.spef has no parasitics for [lindex [dict get $annotation loaded] 0], which drives a load"
}

# constraints of both modes
read_sdc $views/$design.func.sdc
read_sdc $views/$design.shift.sdc

# abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef has no macro $design"
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend pins [$mterm getName]
  }
}
if {[lsort $pins] ne $ports} {
  fail "the pins of $design.lef differ from the ports of $design.v"
}

# timing models
foreach corner {WC TC BC} {
  read_liberty $views/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    fail "${design}_$corner.lib has no cell $design"
  }
  set pins [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
  foreach port $ports {
    if {$port ni $pins} {
      fail "${design}_$corner.lib has no pin $port"
    }
  }
}

# netlist with supply pins
read_verilog $views/$design.pg.v
puts "$design views read back: [llength $ports] signal ports in netlist, abstract and timing models"
