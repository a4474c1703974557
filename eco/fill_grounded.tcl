# Scratch copy of the filled database with every fill shape as a wire of a grounded net
# OpenRCX leaves fill out of extraction. As wires of a ground net the shapes take part, with each signal's
# coupling to them counted as capacitance to ground. Floating fill couples less than that, so timing on this
# copy bounds the fill's effect. The copy serves only that estimate.
source flow/settings.tcl
read_db $build_dir/10_fill.odb
set block [ord::get_db_block]

set net [odb::dbNet_create $block fill_grounded]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  odb::dbFill_destroy $fill
}
puts "[llength [$wire getWires]] fill shapes as wires of [$net getName]"

write_db $build_dir/10_fill_grounded.odb
