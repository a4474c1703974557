# Metal fill on the release database
source flow/settings.tcl
set_thread_count $::env(THREADS)
foreach lib $corner_libs(slow) { read_liberty $lib }
read_db $build_dir/9_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing-critical nets
# Fill couples to the wires beside, above and below it, and the extraction leaves it out. The nets of setup
# paths with under 1 ns of slack at the slow corner therefore get a keep-out, 2 um beside their wires on the
# same layer and 1 um around them on the layers above and below. The keep-out is drawn as wires of a
# temporary net, which density_fill keeps its distance from, and removed after the fill.
read_spef $build_dir/parasitics/9_final_slow.spef
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set critical {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 5 \
    -unique_paths_to_endpoint -slack_max 1.0] {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} { dict set critical [sta::sta_to_db_net $net] 1 }
  }
}

set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set tech [ord::get_db_tech]
set keepout [odb::dbNet_create $block fill_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
set beside [expr {round(2.0 * $dbu)}]
set around [expr {round(1.0 * $dbu)}]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [dict keys $critical] {
  if {[$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set index [lsearch $metals [[$shape getTechLayer] getName]]
      foreach offset {-1 0 1} {
        set layer [lindex $metals [expr {$index + $offset}]]
        if {$index + $offset < 0 || $layer eq ""} continue
        set margin [expr {$offset == 0 ? $beside : $around}]
        odb::dbSBox_create $keepout_wire [$tech findLayer $layer] [expr {[$shape xMin] - $margin}] \
          [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
      }
    }
  }
}
puts "fill keep-out around [dict size $critical] nets: [llength [$keepout_wire getWires]] boxes"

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

odb::dbNet_destroy $keepout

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
# No fill may lie within MnFil.c of an SRAM on the layers that it obstructs (Metal1 to Metal4). density_fill
# keeps its distance from the obstruction shapes, and this stops the ECO wherever that left a gap, as between
# the SRAM's Metal4 stripes.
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
