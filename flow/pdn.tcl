source [file dirname [info script]]/platform.tcl

set results $::env(RESULTS_DIR)
read_db $results/2_scan_swap.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 north-south over cells and macros, M6 east-west, then an
# M7, M8 and M9 mesh that ends in the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The upper mesh is centred on the core at a 10.8 um pitch, so that its
# outer straps lie within about 5 um of every core edge. At 21.6 um from one
# corner, the east strip of register files was 20 um from the nearest M7
# strap and dropped 7% (the first IR run).
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set mesh_pitch 10.8

proc centred_offset {length pair_width pitch} {
  set count [expr {int(($length - $pair_width - 4.0) / $pitch)}]
  set offset [expr {($length - $count * $pitch - $pair_width) / 2.0}]
  return [expr {round($offset / 0.008) * 0.008}]
}

# Release 3.0 puts the outer edges of the outer strap pairs at a set distance
# from every core edge instead, and spreads the pairs between at the nearest
# pitch to 10.8 um. The offset counts to the first strap's centre.
proc edge_offset_pitch {length width pair_width pitch edge} {
  set count [expr {max(1, round(($length - $pair_width - 2 * $edge) / $pitch))}]
  set pitch [expr {floor(($length - $pair_width - 2 * $edge) / $count / 0.008) * 0.008}]
  set offset [expr {round((($length - $count * $pitch - $pair_width) / 2.0 + $width / 2.0) / 0.008) * 0.008}]
  return [list $offset $pitch]
}

if {[info exists ::env(MESH_EDGE)] && $::env(MESH_EDGE) ne ""} {
  lassign [edge_offset_pitch $core_width 0.544 1.44 $mesh_pitch $::env(MESH_EDGE)] m7_offset m7_pitch
  lassign [edge_offset_pitch $core_height 1.6 4.8 $mesh_pitch $::env(MESH_EDGE)] m8_offset m8_pitch
  lassign [edge_offset_pitch $core_width 1.6 4.8 $mesh_pitch $::env(MESH_EDGE)] m9_offset m9_pitch
} else {
  set m7_offset [centred_offset $core_width 1.44 $mesh_pitch]
  set m8_offset [centred_offset $core_height 4.8 $mesh_pitch]
  set m9_offset [centred_offset $core_width 4.8 $mesh_pitch]
  set m7_pitch $mesh_pitch
  set m8_pitch $mesh_pitch
  set m9_pitch $mesh_pitch
}
puts "mesh: M7 offset $m7_offset pitch $m7_pitch, M8 offset $m8_offset pitch $m8_pitch, M9 offset $m9_offset pitch $m9_pitch"

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays on these two pairs break the cut spacing of the rules,
# so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins are M4 bars, reached from the M5 straps that cross them.
# The register files are 8.36 um wide, so their own straps at half the pitch
# give each at least three of each net.
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -voltage_domains CORE
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/3_pdn.odb
