# Metal fill on the release database
source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/9_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill
# density_fill parses space_to_outline but does not apply it, so each pass gets the die less that margin
# as its area. Metal1 to Metal5 keep 1.5 um from the edge, which clears the 1 um deep pins (MnFil.c), and
# TopMetal1 keeps TM1Fil.c (3 um) from the chip's shapes outside the block.
set die [$block getDieArea]
foreach {rules margin} {eco/fill_metal.json 1.5 eco/fill_topmetal1.json 3.0} {
  set area [list [expr {[$die xMin] / double($dbu) + $margin}] [expr {[$die yMin] / double($dbu) + $margin}] \
    [expr {[$die xMax] / double($dbu) - $margin}] [expr {[$die yMax] / double($dbu) - $margin}]]
  density_fill -rules $rules -area $area
}

# Plain fill only
# The second tier of each metal layer comes out as OPC fill, for which the GDS layer map has no layer.
foreach fill [$block getFills] {
  if {[$fill needsOPC]} {
    set rect [$fill getRect]
    odb::dbFill_create $block 0 0 [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    odb::dbFill_destroy $fill
  }
}

# SRAM keep-out
# The SRAMs obstruct Metal1 to Metal4. density_fill keeps MnFil.c from their obstruction shapes, so a fill
# shape within that distance of an SRAM outline means the obstructions were not read.
set spacing [expr {round(0.42 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
set inside 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} continue
  set rect [$fill getRect]
  foreach sram $srams {
    if {[$rect xMax] + $spacing > [$sram xMin] && [$rect xMin] - $spacing < [$sram xMax] &&
        [$rect yMax] + $spacing > [$sram yMin] && [$rect yMin] - $spacing < [$sram yMax]} {
      incr inside
    }
  }
}
if {$inside} { error "$inside fill shapes lie within 0.42 um of an SRAM on its obstructed layers" }

# Fill report
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  dict incr shapes $layer
  dict incr covered $layer [expr {[$rect dx] * [$rect dy]}]
}
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
set report [open $report_dir/10_fill.txt w]
puts $report [format "%-10s %9s %12s %7s" layer shapes um2 die%]
foreach layer [dict keys $shapes] {
  set area [expr {[dict get $covered $layer] / double($dbu * $dbu)}]
  puts $report [format "%-10s %9d %12.0f %7.2f" $layer [dict get $shapes $layer] $area [expr {100 * $area / $die_area}]]
}
close $report

write_db $build_dir/10_fill.odb
write_def $build_dir/10_fill.def
