# Top supply grid: rails and M5/M6 straps for the top's cells, M7 over everything, an M8/M9 mesh at half the bump pitch

source flow/wfec/settings.tcl
source flow/common/platform.tcl
source flow/common/power.tcl

read_db $build_dir/floorplan.odb
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the mesh
# M6 stops at the slices, which block M1 to M6, and runs over control, which
# leaves M6 to the top. M7 straps cross both partitions. The M8 and M9 mesh
# has two straps of each rail to a bump pitch, so that one of them lies
# under every bump row and column and the other halves the way between
# bumps. With one strap a pitch and the partitions' power counted, the drop
# reached 2.7% between the bumps. The via pitches keep V6 and V8 cuts at
# the spacing that the rules want, wider than the generated arrays.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0
set mesh_pitch [expr {$bump_pitch / 2}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# A slice's supply pins are its M6 straps, reached from the M7 straps above.
# Control's are its M5 straps, reached from the top's M6 straps over it.
define_pdn_grid -name slices -macro -cells wfec_slice -voltage_domains CORE \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name control -macro -cells wfec_ctrl -voltage_domains CORE \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid control -layers {M5 M6}

pdngen
check_supplies 0

write_db $build_dir/power.odb
