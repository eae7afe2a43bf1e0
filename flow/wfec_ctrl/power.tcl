# Control supply grid: rails on M1 and M2, straps on M5, which are also the pins for the top

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/power.tcl

read_db $build_dir/floorplan.odb
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# Control routes only up to M5, so its straps stop there and the top's M6
# straps above it join them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
define_pdn_grid -name sram -macro -cells {fakeram7_256x34 fakeram7_64x28} -voltage_domains CORE \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies 0

write_db $build_dir/power.odb
