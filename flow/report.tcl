# Stage reports: slack at each corner, electrical violations, area and clock latency

proc report_stage {stage} {
  global report_dir
  file mkdir $report_dir
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -scenes slow -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 3 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 3 > $report_dir/${stage}_hold.rpt

  sta::redirect_file_begin $report_dir/${stage}_summary.txt
  foreach scene {slow fast} {
    puts [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  report_design_area
  puts "instances [llength [[ord::get_db_block] getInsts]]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_latency -scenes slow -digits 3
  report_clock_latency -scenes fast -digits 3
  sta::redirect_file_end
  puts [exec head -2 $report_dir/${stage}_summary.txt]
}
