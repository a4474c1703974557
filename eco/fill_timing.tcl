# Worst setup and hold slack of the filled database in one mode (MODE) at one corner (CORNER), with the
# parasitics in SPEF, written as one line to OUTPUT
source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $build_dir/10_fill.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set output [open $::env(OUTPUT) w]
puts $output [format "%s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $output
