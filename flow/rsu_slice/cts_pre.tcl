# Clock wires are estimated on M5, which the tree uses, in place of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The bank macros are taken off the clock before the tree is built. The tree
# builder would give them a macro tree of their own, clocked far ahead of the
# flops; they are hung on a branch of the register tree after it.
set block [ord::get_db_block]
set bank_clock [odb::dbNet_create $block bank_clock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $bank_clock
  }
}
