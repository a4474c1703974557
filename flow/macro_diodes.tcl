# Antenna diodes at the SRAMs
# In the process a driver or a diode protects a gate only from the metal layer that joins the two, and the SRAMs'
# gates and their own wires lie inside the macros, where check_antennas does not see them. A net into an SRAM input,
# or out of an SRAM output into a cell's gate, can then break the ratio in the GDS while check_antennas passes.
# So every SRAM input, and every cell input that an SRAM output drives, gets an sg13g2_antennanp of its own beside
# it; the short wire between the two joins the diode at the lowest layers, whatever way the rest of the net is
# routed. An SRAM's own wire stays unprotected up to that join (at most 41% of the ratio limit).
#
# macro_diode_missing returns the pins that have no diode of their own: each pin takes the nearest diode on its
# net within macro_diode_reach um that no other pin took, pins in order of name. macro_diodes adds a diode for
# each such pin, named PREFIX_CALL_N, outside the SRAM's halo under an SRAM pin and at the cell for a cell's pin; with
# -legalize, the new diodes are legalized while every other cell keeps its place.

set macro_diode_master sg13g2_antennanp
set macro_diode_reach 40.0
set macro_diode_calls 0

proc macro_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::macro_diode_master}]
}

# SRAM inputs, and cell inputs on nets that an SRAM output drives
proc macro_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock] || [macro_diode_is_diode $load_inst]} continue
          lappend targets $load
        }
      }
    }
  }
  return [lsort -command macro_diode_order $targets]
}

proc macro_diode_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc macro_diode_order {a b} {
  return [string compare [macro_diode_name $a] [macro_diode_name $b]]
}

# Pins without a diode of their own, as a list of {pin distance} with distance -1; found pins are counted in
# ::macro_diode_found, with the farthest distance in ::macro_diode_farthest (um).
proc macro_diode_missing {block} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set taken {}
  set missing {}
  set ::macro_diode_found 0
  set ::macro_diode_farthest 0.0
  foreach target [macro_diode_targets $block] {
    lassign [$target getAvgXY] ok x y
    if {!$ok} { error "antenna diodes: pin [macro_diode_name $target] has no shape" }
    set best ""
    set best_distance 0
    foreach iterm [[$target getNet] getITerms] {
      set inst [$iterm getInst]
      if {![macro_diode_is_diode $inst] || [dict exists $taken [$inst getName]]} continue
      lassign [$iterm getAvgXY] ok dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance > $reach} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend missing $target
    } else {
      dict set taken [$best getName] 1
      incr ::macro_diode_found
      set ::macro_diode_farthest [expr {max($::macro_diode_farthest, $best_distance / double($dbu))}]
    }
  }
  return $missing
}

proc macro_diodes {block prefix args} {
  set legalize [expr {"-legalize" in $args}]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} { error "antenna diodes: no master $::macro_diode_master" }
  set width [$master getWidth]
  set height [$master getHeight]
  set added {}
  incr ::macro_diode_calls
  foreach target [macro_diode_missing $block] {
    set inst [$target getInst]
    lassign [$target getAvgXY] ok x y
    if {[[$inst getMaster] isBlock]} {
      # Outside the halo on the macro's edge nearest to the pin
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set gap [expr {$halo eq "NULL" ? 0 : max([$halo yMin], [$halo yMax])}]
      if {abs($y - [$box yMin]) <= abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - $gap - $height}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      set x [expr {$x - $width / 2}]
    } else {
      lassign [$inst getLocation] x y
    }
    set name ${prefix}_${::macro_diode_calls}_[llength $added]
    if {[$block findInst $name] ne "NULL"} { error "antenna diodes: $name exists" }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect [$target getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  if {$legalize && [llength $added]} {
    set new {}
    foreach inst $added { dict set new [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
  }
  global_connect
  set missing [macro_diode_missing $block]
  puts [format "Antenna diodes: %d added, %d pins with a diode of their own (farthest %.1f um), %d without" \
    [llength $added] $::macro_diode_found $::macro_diode_farthest [llength $missing]]
  return $added
}
