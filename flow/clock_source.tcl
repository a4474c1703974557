# Clock tracing shared by scan stitching and the placement checks

# The port that drives a clock net, through clock gates and buffers
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $cell] || [string match sg13g2_lgcp_* $cell]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set input [$inst findITerm A]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($cell)"
    }
    set source [clock_source [$input getNet]]
  }
  if {$source eq ""} { error "clock net [$net getName] has no driver" }
  set clock_of_net($net) $source
  return $source
}
