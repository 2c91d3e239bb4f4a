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

# M8 and M9 straps under the bumps
# The GPU's bumps interleave on a 50 um grid (VDD at 25 um plus multiples of 50 um in x and y,
# VSS 25 um further; scripts/bumps.tcl), each on a 16 um pad. With straps at a 21.6 um pitch, a
# pad covered a single 1.6 um M9 strap of its rail or none, and the first routed tops dropped
# 2.1% at the worst tile, where the tile's own grid drops 0.5%. Here each pad covers four M9
# straps of its rail, and each row of pads four M8 straps, so that a bump feeds the grid
# through 6.4 um of M9 and straight down to M8 where the rows cross. Offsets count from the
# core's lower left corner to a strap's centre, and each strap pair is a VDD strap under a VDD
# pad and a VSS strap 25 um further, under a VSS pad. With the straps of a group 3.6 um apart,
# pdngen kept only every other one, so they stand 4.8 um apart and the outer ones end at the pad's
# edge.
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core [$pdn_block getCoreArea]
set pdn_bump_pitch 50.0
set pdn_bump_first 25.0
set pdn_strap_width 1.6
foreach {layer core_origin} [list M8 [expr {double([$pdn_core yMin]) / $pdn_dbu}] \
    M9 [expr {double([$pdn_core xMin]) / $pdn_dbu}]] {
  foreach shift {-7.2 -2.4 2.4 7.2} {
    set offset [expr {$pdn_bump_first + $shift - $core_origin}]
    add_pdn_stripe -grid top -layer $layer -width $pdn_strap_width \
      -spacing [expr {$pdn_bump_pitch / 2 - $pdn_strap_width}] -pitch $pdn_bump_pitch -starts_with POWER \
      -offset [format %.3f $offset]
  }
}

# a narrow strap of the other rail down the middle of each group of four
# It gives the register files, which sit between a VDD row and a VSS row, an M8 strap of
# each rail across them. pdngen drops such a strap at 0.5 um or wider, as it adds the
# strap's own spacing to the 1 um its 1.6 um neighbours need.
foreach {net centre} {VSS 25.0 VDD 50.0} {
  add_pdn_stripe -grid top -layer M8 -width 0.48 -pitch $pdn_bump_pitch -nets $net \
    -offset [format %.3f [expr {$centre - double([$pdn_core yMin]) / $pdn_dbu}]]
}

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

# SRAMs and register files, whose M4 supply pins run across them and take M5 straps of their
# own, joined to the band's M6 straps
# Each draws 4 mW (the specification's budget) through its M4 pins. With only the band's M5
# straps, at a 5.4 um pitch, one strap pair crossed a register file (8.36 um wide), and the
# first routed tops dropped 4.8% on VDD and 5.2% on VSS there (the worst point of the die).
# The register files take a pair every 1.08 um, seven or eight in all, and the SRAMs, wider
# and with the band's signals crossing them on M5, a pair every 2.7 um.
# With the band's single M7 pair over them, the register files still dropped 2.5% on VDD and
# 3.4% on VSS, nearly half of it on that M7 pair, so they take wider M5 straps and their own M7
# straps, 0.544 um in pairs every 1.28 um, which cover all but three M7 tracks above them.
# The band's M7 stops at their halo.
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid regfiles -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x128} -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
