# the slice size comes from the abstract when this runs on its own
if {![info exists slice_width]} {
  set lef [open [lindex $argv 0]]
  set text [read $lef]
  set start [string first "MACRO rsu_slice" $text]
  regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> slice_width slice_height
  close $lef
}

# margins and channels in um
# The band height is set by the matrix writeback pins on the west edge: 524
# pins at two tracks on M4 and M6 need 28.7 um, and the band takes 32.4 (120 rows).
set row_height 0.27
set column_grid 0.432
set edge_margin 2.16
set core_margin 1.08
set halo 2.16
set channel 5.4
set band_height 32.4

# columns
set slice0_x $edge_margin
set slice2_x $edge_margin
set slice3_x [expr {$slice2_x + $slice_width + $channel}]
set notch_x [expr {$slice3_x + $slice_width + $halo}]
# the notch takes a third of the width, so the die is 1.5 times the notch's west edge
set die_width [expr {ceil(1.5 * $notch_x / $column_grid) * $column_grid}]
set slice1_x [expr {$die_width - $edge_margin - $slice_width}]
set stem_width [expr {$slice1_x - $slice0_x - $slice_width}]

# rows
set slice0_y $edge_margin
set band_y [expr {$slice0_y + $slice_height + $halo}]
set slice2_y [expr {$band_y + $band_height + $halo}]
set die_height [expr {$slice2_y + $slice_height + $edge_margin}]
set notch_height [expr {round($die_height / 3.0 / $row_height) * $row_height}]
set notch_y [expr {$die_height - $notch_height}]

# die or core polygon, for the flow's DIE_AREA and CORE_AREA
# The core stands 1.08 um inside the die, so that no rail lies on the die edge
# and loses its vias.
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  set inset [expr {[lindex $argv 1] eq "core" ? $core_margin : 0.0}]
  set west $inset
  set south $inset
  set east [expr {$die_width - $inset}]
  set north [expr {$die_height - $inset}]
  set step_x [expr {$notch_x - $inset}]
  set step_y [expr {$notch_y - $inset}]
  puts [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
    $west $south $east $south $east $step_y $step_x $step_y $step_x $north $west $north]
}
