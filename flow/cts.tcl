# Clock trees, their balance, and timing repair against the built trees
source flow/open.tcl
read_db $build_dir/4_place.odb
source flow/rc.tcl
read_sdc flow/constraints/flow.sdc
source flow/report.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trees
# Liberty's fanout limit of 8 holds on clock nets too, so a leaf cluster takes at most 8 sinks. Buffers
# every 400 um keep the trunks to seven levels (every 100 um gave twenty, and 0.7 ns more insertion delay).
# Each SRAM's two clock pins, 30 um apart, get a leaf of their own: clusters of four took leaf nets across
# the macros, where no vertical layer is free. The tree's non-default rules stop repair_timing later
# (ODB-0445), so the clock nets keep the default rule.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 50 -distance_between_buffers 400 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -repair_clock_nets -apply_ndr none
report_cts -out_file $report_dir/5_cts_tree.txt

# Leaf buffers below the clock gates
# sg13g2_slgcp_1 is the kit's only scan clock gate, and at X1 it misses the clock slew limit on eight
# flip-flops and their wire. Flip-flops that the tree builder left on a gate's own net get a buffer of
# their own, at their centroid.
set gate_count 0
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  incr gate_count
  set net [[$inst findITerm GCLK] getNet]
  set direct {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    lappend direct "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $direct]} continue
  set x [expr {$sum_x / double([llength $direct]) / $dbu}]
  set y [expr {$sum_y / double([llength $direct]) / $dbu}]
  set name "[$inst getName]_leaf"
  regsub -all {[/.\[\]]} $name _ name
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $direct] -buffer_name $name -net_name $name \
    -location [list $x $y]
  incr gate_buffers
}
foreach net [$block getNets] {
  if {[string match *_leaf* [$net getName]]} { $net setSigType CLOCK }
}
puts "clock gates: $gate_count, leaf buffers added below $gate_buffers"

# Tree roots over the fanout limit
# The small trees (lite_clk, and the coefficient registers behind their clock gate) come out as one
# root driving every cluster buffer, up to 32 of them. Their loads are split by position into groups
# of at most 8, each behind a buffer of its own.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 0 }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 1 }]] / [llength $members]}]
      set name "[$net getName]_split_$group"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $members {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts "[$net getName]: [llength $loads] loads split into $groups groups"
  }
}
split_clock_fanout 8

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the flops of a clock, and at the SRAM clock pins, per corner
proc tree_arrivals {} {
  global sram_cell
  set lines {}
  foreach scene {slow fast} {
    set core [mean_clock_arrival clk $scene]
    set lite [mean_clock_arrival lite_clk $scene]
    set sram {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell"] -filter "name =~ *_CLK"] {
      if {[string match *BIST* [get_property $pin name]]} continue
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $scene]
      lappend sram [sta::time_sta_ui $arrival]
    }
    lappend lines [format "%s: clk %.3f, lite_clk %.3f, SRAM clock pins %.3f to %.3f ns" $scene $core $lite \
      [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
  }
  return $lines
}
puts "Tree arrivals after synthesis:\n[join [tree_arrivals] \n]"

# Balance of the two trees
# lite_clk reaches far fewer flops than clk, so its tree is shallower. A chain between the lite_clk port
# and its tree makes up the difference, so that the paths between the clocks see only the chip's skew.
# The chain copies the trunk of the clk tree, buf_8 stages 400 um apart, so that its delay scales from
# corner to corner as the tree's does: a chain of buf_4 in one spot balanced the slow corner and left
# lite_clk 0.32 ns early at the fast one. The stage count is the one that leaves the smaller of the
# two corners' differences.
set lite_net [[$block findBTerm lite_clk] getNet]
lassign [[[lindex [$lite_net getITerms] 0] getInst] getLocation] root_x root_y
set stage_pitch [expr {round(400.0 * $dbu)}]
proc lite_lags {} {
  global core_mean
  return [lmap scene {slow fast} { expr {[dict get $core_mean $scene] - [mean_clock_arrival lite_clk $scene]} }]
}
proc delay_lite_clk {count} {
  global lite_net root_x root_y stage_pitch dbu stage
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {($root_x + ($stage % 2) * $stage_pitch) / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$lite_net getName] -location [list $x [expr {$root_y / double($dbu)}]] \
      -buffer_name lite_clk_delay_$stage -net_name lite_clk_delay_$stage
    incr stage
  }
  estimate_parasitics -placement
}
set core_mean [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
set stage 0
lassign [lite_lags] first_slow first_fast
delay_lite_clk 2
lassign [lite_lags] lag_slow lag_fast
set step_slow [expr {($first_slow - $lag_slow) / 2.0}]
set step_fast [expr {($first_fast - $lag_fast) / 2.0}]
if {$step_slow <= 0.0 || $step_fast <= 0.0} { error "the lite_clk chain added no delay" }
set best 0
set best_miss 1e9
for {set count 0} {$count < 40} {incr count} {
  set miss [expr {max(abs($lag_slow - $count * $step_slow), abs($lag_fast - $count * $step_fast))}]
  if {$miss < $best_miss} { set best $count; set best_miss $miss }
}
delay_lite_clk $best
puts "lite_clk balance: $stage buffers"
puts "Tree arrivals after balance:\n[join [tree_arrivals] \n]"

# Constraints of the built tree
# The port budgets count from the mean arrival at the registers, which at_mean_arrival finds now.
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
estimate_parasitics -placement
report_stage 5_cts_before_repair

# Timing repair at both corners
# The SRAM inputs need 0.85 ns of hold at the slow corner, which delay cells give. The margin covers the
# change from placement estimates to routed parasitics.
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose

# Strings of repair buffers
# repair_timing can string rebuffer cells of fanout one along a side path and then stall on it. We take
# out each one that drives another and repair again. Given no names, or names that match nothing,
# remove_buffers strips every buffer in the design, the clock tree too, so the list is checked first.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} { lappend chained [$inst getName] }
}
puts "rebuffer strings: [llength $chained] cells"
if {[llength $chained]} {
  set chained_cells [get_cells $chained]
  if {[llength $chained_cells] != [llength $chained]} { error "rebuffer strings: [llength $chained_cells] of [llength $chained] names found" }
  remove_buffers {*}$chained_cells
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
}

repair_timing -hold -hold_margin 0.1 -match_cell_footprint -verbose

# Hold buffers at the SRAM inputs are delay cells of weak drive, and some drive long wires.
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/5_cts.odb

estimate_parasitics -placement
report_stage 5_cts
puts "Tree arrivals after repair:\n[join [tree_arrivals] \n]"
