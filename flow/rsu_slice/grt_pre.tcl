# unloaded clock buffers
# The tree stage takes clock gates off some of the tree builder's delay
# buffers and leaves those buffers unloaded. They are removed here, first of
# all, before the resizer has walked this session's netlist. A buffer whose
# only load was such a buffer goes in the next round.
set block [ord::get_db_block]
set removed 0
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      lappend unloaded $inst
    }
  }
  if {![llength $unloaded]} {
    break
  }
  foreach inst $unloaded {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock tree: $removed unloaded buffers removed"

# layer adjustments for global routing
# Most of the detailed router's markers are on M2, where it also reaches the
# cell pins, so global routing leaves more of M2 and M3 free than the
# platform's flat 0.25. They are set here and not at the floorplan, so that
# the placer does not read them as congestion.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
