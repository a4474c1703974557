# The abstract as a chip reads it: the macro placed in a small top, its pins listed where they land
source flow/settings.tcl
set lef $::env(LEF)
set output $::env(OUTPUT)

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $lef
read_verilog $::env(TOP)
link_design backprojector_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_macro]
if {$inst eq "NULL"} { error "the top has no instance u_macro" }
set master [$inst getMaster]
if {![$master isBlock]} { error "[$master getName] is not a block macro in $lef" }

# Die with a margin on every side, macro placed off the origin so that a box read in the wrong frame shows.
# The margin is a whole number of tracks in x and y (0.48 and 0.42 um), as the chip would place the macro.
set margin 60.48
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] -site CoreSite
place_macro -macro_name u_macro -location [list $margin $margin] -orientation R0 -exact
$inst setPlacementStatus FIRM
lassign [$inst getOrigin] origin_x origin_y

# Router's access to the macro pins, on the block's tracks. The top's own ports only need to be somewhere.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5
pin_access -verbose 1

# One line per pin shape, in um from the placed macro's origin. A signal pin is read where the top sees
# it (its instance pin's box), a supply pin shape by shape from the master.
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
set handle [open $output w]
puts $handle "macro\t[$master getName]\t[um [$master getWidth]]\t[um [$master getHeight]]"
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers [lsort -unique [lmap mpin [$mterm getMPins] {
    lmap box [$mpin getGeometry] { [$box getTechLayer] getName }
  }]]
  set layers [lsort -unique [concat {*}$layers]]
  if {$type eq "SIGNAL"} {
    set iterm [$inst findITerm $name]
    set box [$iterm getBBox]
    puts $handle [join [list pin $name $type [$mterm getIoType] [join $layers ,] [um [expr {[$box xMin] - $origin_x}]] \
      [um [expr {[$box yMin] - $origin_y}]] [um [expr {[$box xMax] - $origin_x}]] [um [expr {[$box yMax] - $origin_y}]]] "\t"]
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $handle [join [list pin $name $type [$mterm getIoType] [[$box getTechLayer] getName] [um [$box xMin]] \
        [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
    }
  }
}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  puts $handle [join [list obstruction $layer [um [$obstruction xMin]] [um [$obstruction yMin]] \
    [um [$obstruction xMax]] [um [$obstruction yMax]]] "\t"]
}
close $handle
puts "macro [$master getName] placed at ([expr {$origin_x / double($dbu)}], [expr {$origin_y / double($dbu)}]), pins written to $output"
