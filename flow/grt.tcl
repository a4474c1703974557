# Global routing, repair on routed estimates, antenna repair
set checkpoint 5_cts.odb
source flow/load.tcl
source flow/report.tcl

# Routing layers and resources
source flow/routing.tcl

# A diode of its own beside every SRAM input and every gate that an SRAM output drives (flow/macro_diodes.tcl).
# Repair can put a new gate on an SRAM output's net, so each legalization below is followed by another call.
source flow/macro_diodes.tcl
set block [ord::get_db_block]
macro_diodes $block macro_diode_grt -legalize
# The placement estimate that load.tcl made predates the diodes, and repair stops on it (EST-0104) unless renewed.
estimate_parasitics -placement

# Global route
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_grt_before_repair

# Repair on global-route parasitics
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
macro_diodes $block macro_diode_grt -legalize
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.08 -match_cell_footprint -verbose
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
macro_diodes $block macro_diode_grt -legalize
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_repair_timing.rpt

# Antennas
# Diodes count against Liberty's fanout and capacitance limits, and run 3 put up to 24 on one buffer's net.
# Electrical repair after each round splits such nets, and the antennas are checked again.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
set round 0
while {$round < 3} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
  detailed_placement
  macro_diodes $block macro_diode_grt -legalize
  global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_antennas.rpt
  if {![check_antennas]} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  incr round
}
check_placement -verbose
if {[llength [macro_diode_missing $block]]} { error "antenna diodes: [llength [macro_diode_missing $block]] pins without one" }
check_antennas -report_file $report_dir/6_grt_antennas.txt
global_connect

write_db $build_dir/6_grt.odb

estimate_parasitics -global_routing
report_stage 6_grt
