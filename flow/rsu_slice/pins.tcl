# Every pin is on the port edge (north), over the middle between the bank
# columns, since the top's band runs along that edge. Groups come in on the
# west half and leave on the east half, which keeps the input and output
# registers apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set bank_width 16.72
set halo 2.0
set west [expr {[$core xMin] / double($micron) + $bank_width + $halo}]
set east [expr {[$core xMax] / double($micron) - $bank_width - $halo}]
set middle [expr {($west + $east) / 2}]

set_io_pin_constraint -region "top:$west-$middle" \
  -pin_names [get_ports {rst_sync_n grp_valid grp_data[*] grp_slot[*] grp_row[*] grp_op[*] grp_credit scan_en scan_in[*]}]
set_io_pin_constraint -region "top:$middle-$east" \
  -pin_names [get_ports {sum_valid sum_data[*] sum_slot[*] sum_row[*] sum_credit scan_out[*]}]

# the clock pin sits at the centre of the port edge, on an M5 track
set die_north [expr {[[$block getDieArea] yMax] / double($micron)}]
set clock_x [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_north] \
  -pin_size {0.024 0.192} -force_to_die_boundary
