# Hand-off views of the final database: netlist, abstract and the block's constraints
source flow/settings.tcl
set_thread_count $::env(THREADS)
set views_dir build/views
file mkdir $views_dir

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}
read_db $build_dir/9_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/parasitics/9_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design_top.v
write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
write_sdc -digits 4 $views_dir/$design_top.sdc
