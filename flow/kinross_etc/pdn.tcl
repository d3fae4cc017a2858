add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, STRAPS AND MESH
# M1 and M2 rails and M5 straps serve the top's own rows and run over the SRAMs, which block
# M1 to M4 only. The M8 and M9 mesh spans the die, and its M9 straps are the block's supply
# pins, which the bumps feed. Most of the SRAMs' current crosses M8 to the nearest M9 strap of
# its net, so M9 straps alternate every 5.4 um and no point is more than 5.4 um of M8 from one.
# M8, which carries no signal, crosses the M5 straps at their own pitch. Its straps stay under
# 0.64 um wide, since the stacked vias from M5 leave M6 pads as tall as the strap is wide, and
# straps of both metals stand 1 um apart at least, as long wires there must.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's default via arrays above M5 break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M5 straps are its supply pins, joined to the M8 straps that cross them.
define_pdn_grid -macro -cells etc_channel -name partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# SRAMS
# The supply pins of the SRAMs run along M4. Each SRAM draws a few milliwatts through them,
# far more than the rows beside it, so M5 straps stand four times as dense over the SRAMs as
# over the rows and rise to M8 on their own.
define_pdn_grid -macro -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} -name srams \
  -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078

pdngen
