# Where the top feeds the slice's supply pins: pairs of M6 straps across the
# slice, from the top's grid (flow/rsu_top/pdn.tcl), over the slice's M5
# supply pins. pdngen puts the centre of the first net's strap at the offset
# from the slice's lower edge, the second net's one width and spacing above
# it, and so on every pitch; the slice sits in the top both as R0 and as MX.
# The slice's abstract gives as supply pins only the pieces of its straps
# under these rows (flow/common/supply_pins.tcl), each reaching the extension
# beyond the strap, so that the top's sign-off draws the slice's current
# where the top's vias land.
set ::supply_feed [dict create layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 1.284 \
  nets {VSS VDD} orients {R0 MX} pin_layer M5 extension 0.1]
