# Worst setup and hold path through each port at one corner, on the block or on its timing model
source flow/settings.tcl
set corner $::env(CORNER)
set source $::env(SOURCE)
set output $::env(OUTPUT)
set corner_libs(typ) [list \
  $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]

if {$source eq "block"} {
  # The block as sign-off times it: final database, the corner's parasitics and the block's own SDC
  set_thread_count $::env(THREADS)
  define_corners $corner
  foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  # The late and early models in a small top, with the chip's constraints of the same mode and corner
  read_liberty [lindex $corner_libs($corner) 0]
  read_liberty -max $::env(LIBERTY_LATE)
  read_liberty -min $::env(LIBERTY_EARLY)
  read_verilog $::env(TOP)
  link_design backprojector_top
  read_sdc $::env(SDC)

  # The models hold the block's own derates, so the chip's stop at the macro
  set_timing_derate -early -cell_delay 1.0 [get_cells u_macro]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_macro]
}

# One line per port and check: slack, data arrival at the port, data arrival at the end and the capture
# clock's latency, in ns
set handle [open $output w]
puts $handle "port\tdirection\tcheck\tslack\tport_arrival\tend_arrival\tcapture_latency"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$port in $clock_ports} continue
  foreach {check side} {setup max hold min} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option $object -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      puts $handle "$port\t$direction\t$check\tnone\t\t\t"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    puts $handle [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $port $direction $check \
      [sta::time_sta_ui [$end slack]] $start [sta::time_sta_ui [$end data_arrival_time]] \
      [sta::time_sta_ui [$end target_clk_delay]]]
  }
}
close $handle
puts "port timing written to $output"
