source flow/common/openroad.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 feed up to M7 straps, which also cross every
# partition. M8 and M9 carry the supply across the die and hold its pins.
#
# Sign-off's drop analysis of run r07 read 5.2% against the top's 2%. With
# the top's layers made ideal one at a time, M8 held 1.8 points and the
# partitions' M6 pins between the top's M7 straps 3.2. The drop of each
# column pair followed the distance from the partitions' middle to the
# nearest M7 strap (up to 4.3 um in r07), so the solver appears to feed a
# partition's pins near their middle. Now the M7 pitch is a twelfth of the
# partition column pitch (120.96 um), so that a VDD and VSS pair of straps
# stands over the middle of every partition, and M8 and M9 are four times
# as dense. The same analysis of this grid at the floorplan, with the
# partitions' power, gave 1.43% on VDD and on VSS.
#
# The kit's V6 rule wants 45 nm between cuts: every connection through V6
# has a cut pitch that gives it (r07's M2 to M7 stacks broke it 43,209
# times).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.08 -offset 6.732
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
# The deck wants vias above M6 wider apart than pdngen puts them.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supply on M6 straps. The M7 straps of the top
# run on across them, and their vias are spaced as the V6 rules want.
define_pdn_grid -name slice -macro -cells htf_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# STUB BUFFER
# The memories have M4 supply bars across their width: M5 straps pick them
# up, M6 straps carry them to the M7 straps.
define_pdn_grid -name ram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid ram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
