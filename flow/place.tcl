# Placement: global placement, scan stitching, repair and legalization
source flow/open.tcl
read_db $build_dir/3_pdn.odb
source flow/rc.tcl
read_sdc flow/constraints/flow.sdc

# Global placement
# The soft blockages over the channel interiors keep it out of them. It runs timing-driven before the
# chains are stitched, so their long shift wires do not steer it.
set_routing_layers -signal $routing_layers
global_placement -density 0.55 -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Scan chains by location
source flow/scan_chains.tcl

# Electrical repair and legalization
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# Reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -scenes slow -format full_clock_expanded \
  -fields {slew cap input_pin net fanout} -digits 3 > $report_dir/4_place_timing.rpt
sta::redirect_file_begin $report_dir/4_place_summary.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/4_place.png
