# Hand-off views of the final database: netlist, abstract and the block's constraints
source flow/settings.tcl
set_thread_count $::env(THREADS)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "9_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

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
