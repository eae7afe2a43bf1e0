# Control scan: flops swapped for scan flops, then two chains stitched by location

source flow/wfec_ctrl/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl

open_stage $level $blocks power
swap_scan_flops
global_connect

# A first placement, for wire length alone, gives the flops their places
global_placement -density $placement_density -skip_io
stitch_scan_chains $scan_chains $synchronizer_first_stage

write_db $build_dir/scan.odb
