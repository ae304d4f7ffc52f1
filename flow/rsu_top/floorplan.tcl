set block [ord::get_db_block]

# outline figures, from the slice abstract in the database
set slice_master [[ord::get_db] findMaster rsu_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 131 "floorplan: no rsu_slice master is loaded"
}
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
source [file join [file dirname [info script]] outline.tcl]

set die [$block getDieArea]
if {abs([$die xMax] / double($dbu) - $die_width) > 0.001 || abs([$die yMax] / double($dbu) - $die_height) > 0.001} {
  utl::error FLW 132 "floorplan: die is [$die xMax] x [$die yMax] dbu, the slice abstract gives $die_width x $die_height um"
}

# slices
# Slices 0 and 1 stand below the band and slices 2 and 3 above it, mirrored
# about the x axis, so that every slice's port edge faces the band.
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsu_slice"} continue
  $inst getName
}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  utl::error FLW 133 "floorplan: expected slices u_slice0 to u_slice3, found $slices"
}
place_macro -macro_name u_slice0 -location [list $slice0_x $slice0_y] -orientation R0
place_macro -macro_name u_slice1 -location [list $slice1_x $slice0_y] -orientation R0
place_macro -macro_name u_slice2 -location [list $slice2_x $slice2_y] -orientation MX
place_macro -macro_name u_slice3 -location [list $slice3_x $slice2_y] -orientation MX

# staging macros
# The four staging macros hang from the notch's south-facing edge, spread over
# the peer region with their pins (west edge, M4) facing the gaps between them.
set staging [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $staging] != 4} {
  utl::error FLW 134 "floorplan: expected four fakeregfile_128x64 macros, found [llength $staging]"
}
set staging_master [[ord::get_db] findMaster fakeregfile_128x64]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]
set staging_pitch [expr {($die_width - $notch_x) / 4.0}]
set staging_y [expr {$notch_y - $halo - $staging_height}]
set index 0
foreach name $staging {
  set x [expr {$notch_x + ($index + 1) * $staging_pitch - $staging_width - $halo}]
  place_macro -macro_name $name -location [list $x $staging_y] -orientation R0
  incr index
}

# schedule table
# The table sits in the stem against slice 1, at the south edge beside the
# register block, with its pins facing west into the stem.
set table [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  $inst getName
}]
if {[llength $table] != 1} {
  utl::error FLW 135 "floorplan: expected one fakeram7_256x32 macro, found [llength $table]"
}
set table_master [[ord::get_db] findMaster fakeram7_256x32]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
place_macro -macro_name $table -location [list [expr {$slice1_x - $halo - $table_width}] $edge_margin] -orientation R0

# every macro is placed by now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 136 "floorplan: macro [$inst getName] is not placed"
  }
}

puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f), stem %.3f um, band %.3f um" \
  $die_width $die_height [expr {$die_width - $notch_x}] $notch_height $notch_x $notch_y $stem_width $band_height]
