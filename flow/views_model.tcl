# Port arcs of one mode (MODE) at one corner (CORNER) for the timing models, measured on the final
# database with the mode's sign-off constraints. scripts/views_liberty.py turns them into the late and
# early libraries.
source flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "9_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work_dir $views_dir/work
file mkdir $work_dir

set corner_libs(typ) [list \
  $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
define_corners $corner
foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
read_db $build_dir/$checkpoint.odb
read_spef $build_dir/parasitics/${checkpoint}_$corner.spef
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc


# Net figures from report_net, in pF
proc net_report {net} {
  sta::redirect_string_begin
  report_net -digits 6 $net
  return [sta::redirect_string_end]
}

sta::worst_slack -max
sta::worst_slack -min

set table [open $work_dir/arcs_${mode}_$corner.tsv w]
puts $table "# Written by flow/views_model.tcl, mode $mode, corner $corner"
puts $table "port\tdirection\trelated\tkind\ttransition\tdata\tmargin\tclock\tload"

# Clock ports
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}

# Inputs: setup and hold against the capture clock
# Delays count from the port itself. scripts/views_liberty.py takes off the delay of the chip's driver
# into the lumped port net, which the chip adds again, and keeps the wire delay inside the block.
foreach port [lsort [lmap object [all_inputs] { get_full_name $object }]] {
  # The model's pin holds the net without the port's own load, which the chip's constraints give again
  set report [net_report $port]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
    error "no capacitance of net $port"
  }
  set total [expr {$high eq "" ? $low : $high}]
  set port_load 0.0
  regexp {\n \S+ input port pin ([0-9.]+)} $report -> port_load
  puts $table [format "%s\tinput\t\tcapacitance\t\t%.6f\t\t\t%.6f" $port [expr {$total - $port_load}] $total]
  if {$port in $clock_ports} continue
  foreach {kind side} {setup max hold min} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side -group_path_count 1] {
        set clock [get_name [$end target_clk]]
        if {[[$end target_clk_edge] transition] ne "^"} { error "$port is captured on a falling edge of $clock" }
        set port_arrival [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $port_arrival}]
        set arc $kind
        if {[$end is_path_delay]} {
          if {$kind ne "setup"} { error "$port has a $kind path delay" }
          set arc path_setup
        }
        puts $table [format "%s\tinput\t%s\t%s\t%s\t%.5f\t%.5f\t%.5f\t" $port $clock $arc $transition $data \
          [sta::time_sta_ui [$end margin]] [sta::time_sta_ui [$end target_clk_delay]]]
      }
    }
  }
}

# Outputs: clock to output, late and early, from each launching clock at the port's own load
foreach port [lsort [lmap object [all_outputs] { get_full_name $object }]] {
  if {![regexp {\n (\S+) output port pin ([0-9.]+)} [net_report $port] -> - load]} {
    error "no port load on net $port"
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {kind side} {late max early min} {
      foreach transition {rise fall} {
        set ends [find_timing_paths -from $clock -${transition}_to [get_ports $port] -path_delay $side \
          -group_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {![regexp {^\S+ \S+ \S+ \S+ \^ } [[$end path] tag]]} { error "$port is launched on a falling edge" }
        puts $table [format "%s\toutput\t%s\t%s\t%s\t%.5f\t\t\t%.6f" $port $name $kind $transition \
          [sta::time_sta_ui [$end data_arrival_time]] $load]
      }
    }
  }
}
close $table

# Skeleton
# write_timing_model gives the pins, buses and output transition tables; every delay and constraint in
# it is replaced by the figures above.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top \
  $work_dir/skeleton_${mode}_$corner.lib
puts "arcs of $mode at $corner written"
