# Picture of the antenna diodes at one SRAM's pin edge (flow/macro_diodes.tcl): 80 x 50 um around the pin PIN of
# the macro MACRO in the database ODB, written to OUT.
read_db $::env(ODB)
set block [ord::get_db_block]
# The database keeps the netlist's escaped brackets in instance names
set macro [$block findInst [string map {[ \\[ ] \\]} $::env(MACRO)]]
if {$macro eq "NULL"} { error "no instance $::env(MACRO)" }
set iterm [$macro findITerm $::env(PIN)]
if {$iterm eq "NULL"} { error "no pin $::env(PIN) on $::env(MACRO)" }
lassign [$iterm getAvgXY] ok x y
set dbu [$block getDbUnitsPerMicron]
set x [expr {$x / double($dbu)}]
set y [expr {$y / double($dbu)}]
set box [$macro getBBox]
set below [expr {abs($y * $dbu - [$box yMin]) <= abs($y * $dbu - [$box yMax])}]
set y0 [expr {$below ? $y - 45 : $y - 5}]
save_image -area [list [expr {$x - 40}] $y0 [expr {$x + 40}] [expr {$y0 + 50}]] -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
