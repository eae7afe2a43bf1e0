# Slice finish: fill, final checks, hand-off files and extracted timing

source flow/wfec_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/finish.tcl

open_corners $level $blocks eco
fill_rows
check_finished_layout $macro_plan

# The database and the DEF are written before extraction, which drops the
# router's patches
write_handoff
extract_parasitics -ext_model_file [extraction_rules]
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage_timing final
report_clock_tree final
