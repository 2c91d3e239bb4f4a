add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# band rails and straps
# These match the tile's own grid, so the band and the tiles carry the same M5 and M6 pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# die straps, over the tiles too
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Stock via arrays above M6 break the deck's cut spacing (V6 at 45 nm, V8 at the wire
# check), so those two connections get their cut pitch set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined at their M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mhv_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs, whose M4 supply pins take the band's M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
