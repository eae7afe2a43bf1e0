# Slice supply grid: rails on M1 and M2, straps on M5 and M6, pins on M6 for the top

source flow/wfec_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/power.tcl

read_db $build_dir/floorplan.odb
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M5 straps run over the SRAMs too, which block only M1 to M4, and reach
# the SRAMs' M4 supply bars through the macro grid below.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies 0

write_db $build_dir/power.odb
