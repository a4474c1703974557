# Placement: global placement, scan stitching, repair and legalization
source flow/open.tcl
read_db $build_dir/3_pdn.odb
source flow/rc.tcl
read_sdc flow/constraints/flow.sdc

# Global placement
# The soft blockages over the channel interiors keep it out of them. It runs timing-driven before the
# chains are stitched, so their long shift wires do not steer it.
set_routing_layers -signal $routing_layers
global_placement -density 0.55 -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Read data registers at the SRAM pins
# Global placement pulls each read data register toward its loads at the channel mouth, up to 300 um from
# the macro's DOUT pin, which allows 64 fF. The register goes back into the band of rows just outside the
# pin edge, level with its pin, and legalization finds it a site there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_clearance [expr {round(15.0 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_cell} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
      set y [expr {[$box yMin] - $pin_clearance}]
    } else {
      set y [expr {[$box yMax] + $pin_clearance}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || [[$register getMaster] getName] ni [list $flop_cell $scan_flop_cell]} continue
      $register setLocation $x $y
      incr moved
    }
  }
}
puts "read data registers moved to their pins: $moved"

# Scan chains by location
source flow/scan_chains.tcl

# Port buffers
# Every port meets one buffer, so the chip sees one known pin load and drive. Clock ports are left to
# the tree.
buffer_ports -inputs -outputs

# Electrical repair and legalization
# The margins cover the step from placement estimates to extracted wires at the slow corner, whose
# capacitance is 1.12 times nominal.
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# Reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -scenes slow -format full_clock_expanded \
  -fields {slew cap input_pin net fanout} -digits 3 > $report_dir/4_place_timing.rpt
sta::redirect_file_begin $report_dir/4_place_summary.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/4_place.png
