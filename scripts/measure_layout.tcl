# Outline, area and clock tree figures of one database, written as JSON for scripts/measure_targets.py
source flow/settings.tcl
set_thread_count $::env(THREADS)
set odb $::env(ODB)
set output $::env(OUTPUT)

# One corner a session, so that no figure mixes the corners' delays
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $odb
source flow/rc.tcl
read_sdc flow/constraints/func.sdc
source flow/clock_source.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline and area
# A flop that is not yet a scan flop counts at its scan twin's area, as the floorplan sizes the core.
set die [$block getDieArea]
set core [$block getCoreArea]
set scan_area [area_um2 [$db findMaster $scan_flop_cell]]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  } elseif {[$master getName] eq $flop_cell} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr cells
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
  }
}

# Clock trees
# A tree counts as built when no net of the clock network, from the port through the clock gates to the
# flops, drives more than 32 pins: an unbuffered clock net holds thousands.
set largest_fanout(clk) 0
set largest_fanout(lite_clk) 0
set sinks(clk) {}
set sinks(lite_clk) {}
set seen_nets {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[$inst findITerm GCLK] ne "NULL"} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set clock [clock_source $net]
  if {![info exists sinks($clock)]} { error "flop [$inst getName] is clocked from $clock" }
  lappend sinks($clock) "[$inst getName]/CLK"
  if {[dict exists $seen_nets $net]} continue
  dict set seen_nets $net 1
  # the nets from this flop back to the port
  while {$net ne "NULL"} {
    set fanout [llength [$net getITerms]]
    if {$fanout > $largest_fanout($clock)} { set largest_fanout($clock) $fanout }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {[dict exists $seen_nets $net]} break
    dict set seen_nets $net 1
  }
}

# Clock arrivals without derates, on extracted parasitics where given, else on placement estimates
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set trees {}
foreach clock {clk lite_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] != [llength $sinks($clock)]} {
    error "[llength $arrivals] register clock pins of $clock in timing, [llength $sinks($clock)] in the database"
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  lappend trees [format {"%s": {"sinks": %d, "largest_fanout": %d, "min_ns": %.4f, "max_ns": %.4f, "mean_ns": %.4f}} \
    $clock $count $largest_fanout($clock) [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / $count}]]
}

set handle [open $output w]
puts $handle "{"
puts $handle [format {  "database": "%s", "corner": "%s",} $odb $corner]
puts $handle [format {  "die_um": [%.3f, %.3f, %.3f, %.3f],} \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $handle [format {  "core_um": [%.3f, %.3f, %.3f, %.3f],} \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
puts $handle [format {  "cells": %d, "cell_area_um2": %.1f, "macro_area_um2": %.1f,} $cells $cell_area $macro_area]
puts $handle "  \"clocks\": {[join $trees {, }]}"
puts $handle "}"
close $handle
puts "wrote $output"
