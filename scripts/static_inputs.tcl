# Latest and earliest arrival from scan_en and test_mode at the registers, with their case analysis lifted
source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
define_corners $corner
foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
read_db $build_dir/9_final.odb
read_spef $build_dir/parasitics/9_final_$corner.spef
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]

foreach port {scan_en test_mode} {
  foreach side {max min} {
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} { error "no $side path from $port" }
    puts [format "%s %s %s: arrival %.3f ns at %s, clock %.3f ns, check %.3f ns" $port $corner $side \
      [sta::time_sta_ui [$end data_arrival_time]] [get_full_name [$end pin]] \
      [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end margin]]]
  }
}
