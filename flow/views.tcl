# Hand-off views of the final database. VIEW=design writes the netlist, abstract and constraints;
# VIEW=slow or fast writes that corner's timing model in a session with only that corner loaded.
source flow/settings.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "9_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir/work

if {$view eq "design"} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
  }
  read_db $build_dir/$checkpoint.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/parasitics/${checkpoint}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc flow/constraints/func.sdc

  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design_top.v
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

  # Filled block
  # The abstract's obstructions are the block's bounding box, which leaves out fill, so with fill in the
  # database they are widened to the die.
  set block [ord::get_db_block]
  if {[llength [$block getFills]]} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set handle [open $views_dir/$design_top.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set obstruction 0
    set handle [open $views_dir/$design_top.lef w]
    foreach line [lrange $lines 0 end-1] {
      if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
      if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0 }
      if {$obstruction && [regexp {^(\s*)RECT } $line -> indent]} { set line "$indent$outline" }
      puts $handle $line
    }
    close $handle
  }
  write_sdc -digits 4 $views_dir/$design_top.sdc

  # The timing models hold the block's own delays only. The chip adds its drivers, derates and
  # uncertainty, which would otherwise count twice (a driver adds about 25 ps on the clock port).
  set source [open $views_dir/$design_top.sdc]
  set target [open $views_dir/work/model.sdc w]
  while {[gets $source line] >= 0} {
    if {![regexp {^(set_driving_cell|set_timing_derate|set_clock_uncertainty)} $line]} { puts $target $line }
  }
  close $source
  close $target
  exit
}

# One corner per session: with both loaded, the fast model took the slow clock-to-output.
set corner_libs(typ) [list \
  $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
define_corners $view
foreach lib $corner_libs($view) { read_liberty -corner $view $lib }
read_db $build_dir/$checkpoint.odb
read_spef $build_dir/parasitics/${checkpoint}_$view.spef
read_sdc $views_dir/work/model.sdc
set_propagated_clock [all_clocks]
# write_timing_model would add the source latency to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $views_dir/${design_top}_$view.lib
