# Every SRAM input, and every cell input that an SRAM output drives, has an antenna diode of its own beside it
# (flow/macro_diodes.tcl names the rule and the reach). ODB names the database.
read_db $::env(ODB)
source flow/macro_diodes.tcl
set block [ord::get_db_block]
set targets [llength [macro_diode_targets $block]]
set missing [macro_diode_missing $block]
puts [format "%s: %d pins, %d with a diode of their own within %.0f um (farthest %.1f um), %d without" \
  $::env(ODB) $targets $::macro_diode_found $::macro_diode_reach $::macro_diode_farthest [llength $missing]]
foreach pin [lrange $missing 0 19] { puts "  without a diode: [macro_diode_name $pin]" }
if {!$targets} {
  puts "DIODE CHECK FAILED: no SRAM pin found"
  exit 1
}
if {[llength $missing]} {
  puts "DIODE CHECK FAILED: [llength $missing] pins without a diode"
  exit 1
}
puts "DIODE CHECK PASSED"
