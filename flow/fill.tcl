# Filler cells

source [file join [file dirname [info script]] corners.tcl]
read_stage $build_dir/route/route.odb 1

# Fill every gap in the rows
# Plain fillers of each threshold only: decap cells placed after routing can break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save the filled layout
# Both are written ahead of extraction, which drops the router's patches.
file mkdir $build_dir/fill
write_db $build_dir/fill/fill.odb
write_def $build_dir/fill/fill.def

# Time the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/fill/fill.spef
report_stage "fill: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
