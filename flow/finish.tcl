# Fill, supply connections and the final database
source flow/open.tcl
read_db $build_dir/8_eco.odb

# Cells named as nets
# Yosys takes a netlist in which a cell and a net share a name for an error. The tree stage names its split
# buffers after their nets, so each such cell takes a suffix here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    puts "renamed $name"
  }
}

# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/9_final.png
