# Checks on the placed design; MODE names the constraints (func or shift). Writes reports/layout.json.
source flow/open.tcl
set mode $::env(MODE)
read_db $build_dir/4_place.odb
source flow/rc.tcl
read_sdc flow/constraints/$mode.sdc
source flow/clock_source.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  global failures
  puts "CHECK FAILED: $message"
  lappend failures $message
}
proc json_name {name} {
  return [string map {\\ \\\\ \" \\\"} [string map {\\[ [ \\] ]} $name]]
}
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Unconstrained endpoints and ports
# A mode may stop a clock (a clock gate held shut), so an endpoint fails only when no mode times it:
# each mode writes its list and the shift mode, checked last, compares them.
estimate_parasitics -placement
check_setup -verbose
report_checks -unconstrained -path_delay max -format end -group_path_count 20
set endpoints {}
# The resets have no input delay, only the bound of the SDC's set_max_delay on $resets.
set bounded [lmap port $resets { get_full_name $port }]
foreach finding [sta::check_timing_cmd 1 1 0 1 1 1 1] {
  set message [lindex $finding 0]
  set labels [lrange $finding 1 end]
  if {[string match "*unconstrained endpoints*" $message]} {
    lappend endpoints {*}$labels
  } elseif {[string match "*missing set_input_delay*" $message]} {
    foreach label $labels {
      if {$label ni $bounded} { fail "input $label has no input delay ($mode)" }
    }
  } else {
    fail "check_setup ($mode): $finding"
  }
}
set handle [open $report_dir/unconstrained_$mode.txt w]
puts $handle [join $endpoints "\n"]
close $handle
if {$mode eq "shift"} {
  set handle [open $report_dir/unconstrained_func.txt]
  set other [split [string trim [read $handle]] "\n"]
  close $handle
  foreach endpoint $endpoints {
    if {$endpoint ni $other} continue
    # A path that only a set_max_delay bounds (a reset into a synchronizer) is timed all the same.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    fail "endpoint $endpoint is unconstrained in both modes"
  }
}

# Macros: inside the core, on the grids, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  if {$x % round(0.48 * $dbu) || $y % round(0.42 * $dbu)} { fail "macro $name is off the track grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} { fail "no macros found" }

# The SRAMs' delay selects must be tied high
foreach inst $macros {
  foreach pin {A_DLY B_DLY} {
    set net [[$inst findITerm $pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { set tied 1 }
      }
    }
    if {!$tied} { fail "macro [$inst getName] pin $pin is not tied high" }
  }
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "power grid $net: $message" }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr loose
      if {$loose <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS" }
    }
  }
}
if {$loose > 10} { fail "[expr {$loose - 10}] more supply pins unconnected" }

# Layout figures for scripts/check_floorplan.py
set die [$block getDieArea]
set json {}
set handle [open $report_dir/floorplan.json]
lappend json "\"floorplan\": [read $handle]"
close $handle
lappend json [format {"outline": {"die": [%s, %s, %s, %s], "core": [%s, %s, %s, %s]}} \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

set entries {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set halo_um [expr {$halo eq "NULL" ? 0 : [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]}]
  lappend entries [format {{"name": "%s", "orient": "%s", "box": [%s, %s, %s, %s], "halo": %s}} \
    [json_name [$inst getName]] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $halo_um]
}
lappend json "\"macros\": \[[join $entries {, }]\]"

set entries {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend entries [format {[%s, %s, %s, %s]} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [format {{"soft": %s, "box": [%s, %s, %s, %s]}} [expr {[$blockage isSoft] ? "true" : "false"}] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lappend json "\"keepouts\": {\"rows\": \[[join $entries {, }]\], \"blockages\": \[[join $blockages {, }]\]}"

set entries {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] }
  }
  lappend entries [format {{"name": "%s", "use": "%s", "box": [%s, %s, %s, %s], "layer": "%s"}} \
    [json_name [$bterm getName]] [$bterm getSigType] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $layer]
}
lappend json "\"pins\": \[[join $entries {, }]\]"

# Scan chains, traced from scan_in through buffers to scan_out
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc chain_outputs {net} {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend found {*}[chain_outputs [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set entries {}
set on_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] > 1} { fail "scan chain $chain forks after $length flops"; break }
    if {![llength $loads]} { set end [chain_outputs $net]; break }
    set inst [lindex $loads 0]
    dict incr clocks [clock_source [[$inst findITerm CLK] getNet]]
    incr length
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$length > 1000000} { fail "scan chain $chain loops"; break }
  }
  incr on_chains $length
  set clock_list [join [lmap {clock count} $clocks { format {"%s": %d} $clock $count }] {, }]
  lappend entries [format {{"chain": %d, "length": %d, "clocks": {%s}, "last": "%s", "scan_out": "%s"}} \
    $chain $length $clock_list [json_name $last] [json_name [join $end { }]]]
}
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}
lappend json [format {"chains": {"flops": %d, "on_chains": %d, "sync_pattern": "%s", "list": [%s]}} \
  $flops $on_chains $sync_pattern [join $entries {, }]]

set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
lappend json [format {"routing": {"setting": "%s", "min_layer": "%s", "max_layer": "%s"}} $routing_layers \
  [expr {$min_layer > 0 ? [[$tech findRoutingLayer $min_layer] getName] : ""}] \
  [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : ""}]]

if {$mode eq "func"} {
  set handle [open $report_dir/layout.json w]
  puts $handle "{[join $json ",\n"]}"
  close $handle
}

if {[llength $failures]} {
  puts "[llength $failures] placement checks failed ($mode)"
  exit 1
}
puts "Placement checks passed ($mode)"
