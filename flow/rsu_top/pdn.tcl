# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top logic grid
# M1 and M2 rails feed the cells of the band, the stem and the peer region, and
# M5 straps tie them to the upper grid and cross the top's own macros, whose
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

# top macros
define_pdn_grid -name top_macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid top_macros -layers {M4 M5}

# slices
# Each slice brings its grid up to M5 straps, which the top's M6 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rsu_slice \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid slices -layers {M5 M6}
