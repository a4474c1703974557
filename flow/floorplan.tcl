# Floorplan: outline, macros, pins and scan flops
source flow/open.tcl

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $sram_lef
read_verilog $build_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ABC's buffers go now; repair_design buffers again after placement
remove_buffers

# Cell area, for the utilization report
# Every flop is counted at the area of its scan twin.
set scan_master [$db findMaster $scan_flop_cell]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getName] eq $flop_cell} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline was fixed at the RTL freeze of release 1.0, where standard cells and macros filled 46% of the
# core, and every later release keeps it: a 3:2 die of 3,407.04 x 2,271.36 um with the long edge south.
# Width and height are multiples of 10.08 and 6.72 um, so the die stays on the 0.48 um and 0.42 um track
# grids. The core ring needs 20 um inside the die; the margin of 30.24 um gives it room and keeps the core on
# the same grids.
set target_utilization 0.46
set die_margin 30.24
set m $die_margin
set die_height 2271.36
set die_width [expr {1.5 * $die_height}]
set core [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site CoreSite

# The core ends at the last whole row
set core_box [$block getCoreArea]
set core_llx [expr {[$core_box xMin] / double($dbu)}]
set core_lly [expr {[$core_box yMin] / double($dbu)}]
set core_urx [expr {[$core_box xMax] / double($dbu)}]
set core_ury [expr {[$core_box yMax] / double($dbu)}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts [format "Floorplan: cells %.0f um2 (%d flops as scan flops), macros %.0f um2, utilization %.2f%%" \
  $cell_area $flop_count $macro_area [expr {100.0 * $utilization}]]

# Routing tracks
# The platform's tracks miss the cells' grid; these follow the site width and the Metal1 pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing_layers

# Macros by bank index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  if {![regexp $bank_pattern [$inst getName] -> bank]} {
    error "macro [$inst getName] does not match the bank pattern $bank_pattern"
  }
  if {[dict exists $banks $bank]} { error "two macros for bank $bank" }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected the macros of banks 0 to 7, found banks [lsort [dict keys $banks]]"
}

# Two columns of four, flush with the north core edge. Each pair faces its pins across a channel
# that opens into the spine, and the pairs stand back to back.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set sram_master [$db findMaster $sram_cell]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel_height 130.0
set pair_gap 4.2
set west_x [snap $core_llx 0.48]
set east_x [snap [expr {$core_urx - $macro_width}] 0.48]
set row_y(0) [snap [expr {$core_ury - $macro_height}] 0.42]
set row_y(1) [snap [expr {$row_y(0) - $channel_height - $macro_height}] 0.42]
set row_y(2) [snap [expr {$row_y(1) - $pair_gap - $macro_height}] 0.42]
set row_y(3) [snap [expr {$row_y(2) - $channel_height - $macro_height}] 0.42]
set slots {
  3 {west 0 R0}   2 {west 1 MX}   1 {west 2 R0}   0 {west 3 MX}
  7 {east 0 MY}   6 {east 1 R180} 5 {east 2 MY}   4 {east 3 R180}
}
dict for {bank slot} $slots {
  lassign $slot side row orient
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro bank %d: %s at (%.2f, %.2f) %s" $bank [$inst getName] $x $row_y($row) $orient]
}

# Keep-outs
# Rows are cut under every macro and within its halo, which also clears the pins' access.
set macro_halo 10.0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [dict values $banks] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer packs channels and their mouths then overflow in global routing. A soft blockage over the
# middle of each channel keeps global placement out and leaves 20 um bands of rows at both pin edges
# for the registers that meet the macro pins.
set channel_band 20.0
foreach side {west east} {
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  foreach {lower upper} {1 0 3 2} {
    set bottom [expr {$row_y($lower) + $macro_height + $macro_halo + $channel_band}]
    set top [expr {$row_y($upper) - $macro_halo - $channel_band}]
    set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($x + $macro_width) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# Pins
# Ports are found by name pattern; each pattern's bits go in ascending index order.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} { lappend found $name }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    set indexed [lmap name $found {
      list [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}] $name
    }]
    foreach pair [lsort -integer -index 0 $indexed] { lappend names [lindex $pair 1] }
  }
  return $names
}

# South edge, west to east in the line hub's order: the sample stream under the filter at a third
# of the width, the slice stream near retire at two thirds.
set south_pitch 1.92
set sample_ports [ports_in_order {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser* s_axis_tdata*}]
set slice_ports [ports_in_order {m_axis_tdata* m_axis_tlast m_axis_tvalid m_axis_tready}]
foreach {ports center} [list $sample_ports [expr {$die_width / 3.0}] $slice_ports [expr {2.0 * $die_width / 3.0}]] {
  set x [snap [expr {$center - 0.5 * $south_pitch * ([llength $ports] - 1)}] 0.48]
  foreach name $ports {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
  }
}

# West edge below the west column, north to south
set west_ports [ports_in_order {
  clk rst_n lite_clk lite_rst_n
  s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_wready
  s_axil_bresp* s_axil_bvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_rready
  irq scan_en test_mode scan_in* scan_out*
}]
set west_top [expr {$row_y(3) - $macro_halo - 5.0}]
set west_bottom [expr {$core_lly + 5.0}]
set west_pitch [expr {min(1.68, [snap [expr {($west_top - $west_bottom) / [llength $west_ports]}] 0.42])}]
if {$west_pitch < 0.84} { error "the west edge below the macros has room for [llength $west_ports] pins at $west_pitch um" }
set y [snap $west_top 0.42]
foreach name $west_ports {
  place_pin -pin_name $name -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}
set placed [expr {[llength $sample_ports] + [llength $slice_ports] + [llength $west_ports]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed pins of [llength [$block getBTerms]] ports"
}

# Scan flops
# scan_replace crashes once the power grid exists, so it runs here.
scan_replace

# Floorplan figures for the checks
file mkdir $report_dir
set handle [open $report_dir/floorplan.json w]
puts $handle [format {{"die_um": [%.3f, %.3f], "core_um": [%.3f, %.3f, %.3f, %.3f], "cell_area_um2": %.1f,
  "macro_area_um2": %.1f, "flops": %d, "macros": %d, "utilization": %.4f, "target_utilization": %.2f,
  "macro_halo_um": %.1f, "channel_band_um": %.1f}} \
  $die_width $die_height $core_llx $core_lly $core_urx $core_ury $cell_area $macro_area $flop_count \
  $macro_count $utilization $target_utilization $macro_halo $channel_band]
close $handle

write_db $build_dir/2_floorplan.odb
