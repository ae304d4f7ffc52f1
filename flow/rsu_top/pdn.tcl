# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top logic grid
# M1 and M2 rails feed the cells of the band, the stem and the peer region, and
# M5 straps tie them to the upper grid and cross the schedule table, whose
# supply pins are on M4.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# upper grid over the whole die
# M6 and M7 are shared with the top's signals and stay sparse. M8 and M9 carry
# power alone and are dense, because the bumps feed M9 and M9 is thin.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so both take an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# schedule table
define_pdn_grid -name top_macros -voltage_domains CORE -macro \
  -cells fakeram7_256x32 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid top_macros -layers {M4 M5}

# staging macros
# Each draws about 7 mW on 8.4 by 33.6 um, at the peer region's north edge, far
# from the bumps. They get their own wide M5 straps and two M7 pairs down from
# the M8 straps, and M6 over them stays with the signals that cross the notch.
# The halo is 1.08 at the sides, since at 2.16 it cut the top's M7 pair beside
# the east macro.
define_pdn_grid -name staging -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {1.08 2.16 1.08 2.16}
add_pdn_stripe -grid staging -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid staging -layer M7 -width 0.544 -spacing 0.16 -pitch 4.32 -offset 1.4 -number_of_straps 2
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid staging -layers {M7 M8}

# slices
# Each slice brings its grid up to M5 supply pins, 171.7 um long, which M6
# pairs of the slices' own grid cross every 5.4 um, twice as dense as the
# top's M6 elsewhere; pdngen then leaves the top's M6 off the slices. With the
# top's M6 at 10.8 um, the M5 between two rows added about 0.57% of drop, so
# that the slice's part of the top's drop came to 0.80% against its 0.5% share
# (make ir-hierarchy, release1). The rows are the slice's feed
# (flow/rsu_slice/feed.tcl), whose abstract gives as supply pins only the
# pieces of its straps under them; one pair lies astride the middle of the
# pins (88.02 um from the slice's edge in both orientations).
# The halo is 1.08 above and below. At 2.16 the band's M5 straps were cut on
# the centre line of the VSS rail at the halo's edge, lost their vias to it,
# and left that rail hanging from the stem's straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rsu_slice \
  -halo {2.16 1.08 2.16 1.08}
source flow/rsu_slice/feed.tcl
add_pdn_stripe -grid slices -layer [dict get $::supply_feed layer] \
  -width [dict get $::supply_feed width] -spacing [dict get $::supply_feed spacing] \
  -pitch [dict get $::supply_feed pitch] -offset [dict get $::supply_feed offset]
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
