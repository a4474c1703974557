# The hand-off netlist with the constraints of one mode; every object that they name must exist in it
source flow/settings.tcl
foreach lib $corner_libs(slow) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design_top
foreach sdc $::env(SDCS) {
  puts "reading $sdc"
  read_sdc $sdc
}
puts "constraints read: [llength $::env(SDCS)] files"
