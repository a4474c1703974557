# ECO round on the routed database: repair against extracted parasitics, then incremental routing
source flow/open.tcl
read_db $build_dir/7_route.odb
source flow/rc.tcl
source flow/routing.tcl
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/parasitics/7_route_$scene.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source flow/report.tcl
report_stage 8_eco_before

set block [ord::get_db_block]

# Violations left after routing, and the clk tree's spread
source flow/clock_trim.tcl

# Balance of lite_clk on the routed wires
# The tree stage balances lite_clk's delay chain against clk on placement estimates, and on routed wires the two
# can move apart (run 11: lite_clk 0.451 ns late at slow, where the chain's 400 um stages got slower and the clk
# tree 0.40 ns faster). We measure both trees here and allow for the trim stages' shift of clk. A plan takes an
# even number of stages off the chain at the tree end, so that the stage left driving the tree stands where the
# last one stood and its saving is read from the chain's own arrivals, and puts buf_8 stages next to the tree's
# root. An added stage's delay is a buffer's with a short wire (0.094 ns at slow and 0.040 ns at fast, measured at
# run 13's tree stage), so it scales from corner to corner unlike a 400 um stage, and the mix of the two can meet
# both corners.
set lite_window 0.05
set lite_stages_added_max 6
set lite_stage_added {slow 0.094 fast 0.040}
set lite_chain {}
set net [[$block findBTerm lite_clk] getNet]
while 1 {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match lite_clk_delay_* [[$iterm getInst] getName]]} { lappend next [$iterm getInst] }
  }
  if {[llength $next] > 1} { error "lite_clk chain: [llength $next] stages on net [$net getName]" }
  if {![llength $next]} break
  set lite_chain [linsert $lite_chain 0 [lindex $next 0]]
  set net [[[lindex $next 0] findITerm X] getNet]
}
if {![llength $lite_chain]} { error "lite_clk chain: no lite_clk_delay stage behind the port" }
set lite_tree_net $net
set lite_tree_loads {}
foreach iterm [$lite_tree_net getITerms] {
  if {[$iterm isInputSignal]} { lappend lite_tree_loads $iterm }
}

proc lite_arrival {iterm scene} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] lite_clk $scene]]
}

set clk_shift {}
set shift_sum 0.0
foreach pin $tree_sinks {
  set shift_sum [expr {$shift_sum + [dict get $tree_shift $pin]}]
}
dict set clk_shift slow [expr {$shift_sum / $sink_count}]
dict set clk_shift fast [expr {$shift_sum / $sink_count * $trim_step_fast / $trim_step}]

set lite_plans {}
foreach scene {slow fast} {
  set tree_end [expr {[tcl::mathop::+ {*}[lmap iterm $lite_tree_loads { lite_arrival $iterm $scene }]] / [llength $lite_tree_loads]}]
  set inputs [lmap inst $lite_chain { lite_arrival [$inst findITerm A] $scene }]
  set end_stage [expr {$tree_end - [lindex $inputs 0]}]
  dict set lite_lag $scene [expr {[mean_clock_arrival lite_clk $scene] - [mean_clock_arrival clk $scene] - [dict get $clk_shift $scene]}]
  for {set removed 0} {$removed < [llength $lite_chain]} {incr removed 2} {
    set saved 0.0
    if {$removed} { set saved [expr {$tree_end - [lindex $inputs $removed] - $end_stage}] }
    for {set added 0} {$added <= $lite_stages_added_max} {incr added} {
      set lag [expr {[dict get $lite_lag $scene] - $saved + $added * [dict get $lite_stage_added $scene]}]
      dict set lite_plans "$removed $added" $scene $lag
    }
  }
}
set lite_plan {0 0}
set lite_best 1e9
dict for {plan lags} $lite_plans {
  set miss [expr {max(abs([dict get $lags slow]), abs([dict get $lags fast]))}]
  if {$plan eq "0 0"} { set lite_now $miss }
  if {$miss < $lite_best} { set lite_best $miss; set lite_plan $plan }
}
if {$lite_now <= $lite_window || $lite_best > $lite_now - 0.02} { set lite_plan {0 0} }
lassign [dict get $lite_plans $lite_plan] lite_slow_key lite_slow lite_fast_key lite_fast
puts [format "lite_clk: %d chain stages, %.3f ns (slow) and %.3f ns (fast) after clk with the trim; plan: %d stages off, %d on, for %.3f and %.3f ns" \
  [llength $lite_chain] [dict get $lite_lag slow] [dict get $lite_lag fast] {*}$lite_plan $lite_slow $lite_fast]

set misses [expr {([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < 0) + [llength $trim_plan]}]
if {$lite_plan ne "0 0"} { incr misses }
foreach check {max_slew max_capacitance max_fanout} {
  incr misses [sta::${check}_violation_count]
}
if {!$misses} {
  puts "ECO: nothing to repair"
  write_db $build_dir/8_eco.odb
  exit
}

# Unchanged cells stay where they are
# Only new and resized cells may move in legalization. Pin swapping and buffer removal would change the
# nets of cells that keep their place and size, so repair leaves them out.
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# Clock trim stages, next to the buffer that they feed
# insert_buffer appends a number to the name that it is given, so each further stage is found as the
# driver of the pin that the last one feeds.
set dbu [$block getDbUnitsPerMicron]
set trim_count 0
foreach entry $trim_plan {
  lassign $entry load stages
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
  for {set i 0} {$i < $stages} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load -buffer_name clock_trim_$trim_count \
      -net_name clock_trim_$trim_count -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    incr trim_count
  }
}
puts "ECO: $trim_count clock trim stages ahead of [llength $trim_plan] subtrees"

# lite_clk chain stages
set rerouted {}
lassign $lite_plan lite_removed lite_added
lassign [[lindex $lite_chain 0] getLocation] lite_x lite_y
if {$lite_removed} {
  set names [lmap inst [lrange $lite_chain 0 [expr {$lite_removed - 1}]] { $inst getName }]
  set cells [get_cells $names]
  if {[llength $cells] != $lite_removed} { error "lite_clk chain: [llength $cells] of $lite_removed stages found" }
  foreach inst [lrange $lite_chain 0 [expr {$lite_removed - 1}]] {
    set locked [lsearch -all -inline -not -exact $locked $inst]
    $inst setPlacementStatus PLACED
  }
  remove_buffers {*}$cells
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} { error "lite_clk chain: $name was not removed" }
  }
  set lite_tree_net [[lindex $lite_tree_loads 0] getNet]
  dict set rerouted [$lite_tree_net getName] $lite_tree_net
}
for {set i 0} {$i < $lite_added} {incr i} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$lite_tree_net getName] \
    -location [list [expr {$lite_x / double($dbu)}] [expr {$lite_y / double($dbu)}]] \
    -buffer_name lite_clk_delay_eco -net_name lite_clk_delay_eco
}
puts "ECO: lite_clk chain, $lite_removed stages off and $lite_added on"

# Weak drivers of SRAM inputs
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, and a buf_1 that drives an SRAM
# input over 200 um then passes the pin's slew limit of 0.595 ns (run 11: 0.622 ns at a B_DIN pin), while
# repair here sees the nominal wire. Every buf_1 or buf_2 that drives an SRAM input from farther than 100 um
# becomes a buf_4 in its place, ahead of the repair, so that hold repair sees the faster drivers.
set driver_reach [expr {round(100.0 * $dbu)}]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_cell} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach driver_pin [[$iterm getNet] getITerms] {
      set driver [$driver_pin getInst]
      if {![$driver_pin isOutputSignal] || ![regexp {^sg13g2_buf_[12]$} [[$driver getMaster] getName]]} continue
      lassign [$driver_pin getAvgXY] found driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $driver_reach} continue
      $driver setPlacementStatus PLACED
      $driver swapMaster $strong
      incr resized
    }
  }
}
puts "ECO: $resized SRAM input drivers resized to buf_4"

repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
  -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.04 -skip_pin_swap -skip_buffer_removal -match_cell_footprint -verbose
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10

# Delay cells at the SRAM inputs
# A hold delay cell's weak output cannot drive a long wire within the SRAM's input slew limit of 0.595 ns
# (run 5 left two address pins at 0.596 and 0.606 ns, each 230 um from its delay cell), and repair here sees
# new wires only as wire-load estimates. Each delay cell that drives an SRAM input from farther than 20 um
# moves next to the pin, outside the macro's pin edge.
set pin_reach [expr {round(20.0 * $dbu)}]
set pin_clearance [expr {round(15.0 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_cell} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach driver_pin [[$iterm getNet] getITerms] {
      set driver [$driver_pin getInst]
      if {![$driver_pin isOutputSignal] || ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} continue
      lassign [$driver_pin getAvgXY] found driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $pin_reach} continue
      if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set target_y [expr {[$box yMin] - $pin_clearance}]
      } else {
        set target_y [expr {[$box yMax] + $pin_clearance}]
      }
      $driver setPlacementStatus PLACED
      $driver setLocation $x $target_y
      incr moved
    }
  }
}
puts "ECO: $moved delay cells moved to their SRAM pins"

# A diode of its own for each gate that repair put on an SRAM output's net (flow/macro_diodes.tcl). The new
# diodes are legalized with the other new cells below, and their nets routed again.
source flow/macro_diodes.tcl
macro_diodes $block macro_diode_eco

# Cells that repair resized keep their lock, and a larger size in the same footprint class overlaps its
# neighbour (run 13: two nor4_1 made nor4_2 left the router shorts at both that it could not clear), so they
# are legalized too.
set resized_by_repair 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr resized_by_repair
  }
}
puts "ECO: $resized_by_repair resized cells legalized"
detailed_placement
foreach inst $locked {
  if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
}

# Wires of every net whose pins changed or moved go, and those nets are routed again.
set changed $rerouted
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt

set route_args [list -output_drc $report_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
  incr round
}

# Shorts left by the router
# A net can stay shorted to a Metal5 strap through every iteration of the incremental route (run 11: one net
# over the SRAM grid). The nets in the router's last violations lose their wires and are routed again.
set round 0
while {$round < 2 && [file exists $report_dir/8_eco_drc.rpt]} {
  set stuck {}
  set handle [open $report_dir/8_eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set stuck $name $net }
    }
  }
  close $handle
  if {![dict size $stuck]} break
  puts "ECO: [dict size $stuck] nets in router violations routed again: [dict keys $stuck]"
  global_route -start_incremental
  dict for {name net} $stuck {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  incr round
}
global_connect

write_db $build_dir/8_eco.odb
