# Scan chains stitched by placement, sourced by flow/place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_source.tcl

# Scan flops by the clock port behind their clock gates and buffers
set flops(clk) {}
set flops(lite_clk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} { error "flop [$inst getName] is clocked from $clock" }
  lappend flops($clock) $inst
}

# Serpentine order over bands of the core, starting at the south-west corner near the scan pins
set band_height [expr {round(40.0 * $dbu)}]
proc serpentine {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Chains 0 to 14 take the clk flops and the last chain the lite_clk flops, so that no chain mixes
# clocks and none needs a lockup latch.
set chains {}
set clock_chains [expr {$scan_chain_count - 1}]
set ordered [serpentine $flops(clk)]
set length [expr {int(ceil([llength $ordered] / double($clock_chains)))}]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [serpentine $flops(lite_clk)]

# scan_out would load a synchronizer's first stage, or share a net with a functional output port, so a
# chain that would end on such a flop ends on the nearest earlier flop instead.
proc ends_chain {inst} {
  global sync_pattern
  if {[string match *${sync_pattern}* [$inst getName]]} { return 0 }
  return [expr {[llength [[[$inst findITerm Q] getNet] getBTerms]] == 0}]
}

proc end_clear {insts} {
  set last [expr {[llength $insts] - 1}]
  set index $last
  while {$index >= 0 && ![ends_chain [lindex $insts $index]]} { incr index -1 }
  if {$index < 0} { error "no flop of a chain can end it" }
  if {$index == $last} { return $insts }
  set moved [lindex $insts $index]
  return [concat [lreplace $insts $index $index] [list $moved]]
}

# Stitch
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

set scan_enable [port_net scan_en]
set report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set insts [end_clear [lindex $chains $chain]]
  if {![llength $insts]} { error "scan chain $chain is empty" }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low in the RTL: its tie cell goes and the port takes the chain's last Q
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  set drivers [$old getITerms]
  if {[llength $drivers] == 1 && [llength [$old getBTerms]] == 0} {
    set inst [[lindex $drivers 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous

  set clock [expr {$chain == $scan_chain_count - 1 ? "lite_clk" : "clk"}]
  lappend report [list $chain $clock [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# Chain report
set handle [open $report_dir/scan_chains.txt w]
puts $handle "chain clock flops first last"
foreach row $report { puts $handle [join $row " "] }
close $handle
puts "Scan chains: [llength $flops(clk)] clk flops in $clock_chains chains, [llength $flops(lite_clk)] lite_clk flops in one"
