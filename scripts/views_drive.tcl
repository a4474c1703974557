# Delay of the chip's reference driver into each input pin of the model, taken as a lumped load, as the
# chip's timing sees it. The ports of a feedthrough netlist carry the pin capacitances of the arcs file.
source flow/settings.tcl
set corner $::env(CORNER)
set arcs $::env(ARCS)
set output $::env(OUTPUT)
set work_dir [file dirname $output]
set corner_libs(typ) [list $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
read_liberty [lindex $corner_libs($corner) 0]

# Pin capacitances
set capacitance [dict create]
set handle [open $arcs]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 3] eq "capacitance"} { dict set capacitance [lindex $fields 0] [lindex $fields 8] }
}
close $handle
if {![dict size $capacitance]} { error "$arcs holds no pin capacitance" }

# Feedthrough netlist, one input and output pair a pin
set netlist [file rootname $output].v
set handle [open $netlist w]
set ports {}
set index 0
dict for {pin value} $capacitance {
  lappend ports in_$index out_$index
  set name($index) $pin
  incr index
}
puts $handle "module drive ([join $ports {, }]);"
for {set number 0} {$number < $index} {incr number} {
  puts $handle "  input in_$number;\n  output out_$number;\n  assign out_$number = in_$number;"
}
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design drive

# The chip's reference driver and derates, as in the constraint files that we hand over
create_clock -name reference -period 10 
set_input_delay 0 -clock reference [all_inputs]
set_output_delay 0 -clock reference [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
for {set number 0} {$number < $index} {incr number} {
  set_load [dict get $capacitance $name($number)] [get_ports out_$number]
}

set handle [open $output w]
puts $handle "# Written by scripts/views_drive.tcl, $corner corner"
puts $handle "port\ttransition\tside\tdelay"
for {set number 0} {$number < $index} {incr number} {
  foreach transition {rise fall} {
    foreach {side delay} {late max early min} {
      set end [lindex [find_timing_paths -${transition}_to [get_ports out_$number] -path_delay $delay] 0]
      if {$end eq ""} { error "no path to out_$number" }
      puts $handle [format "%s\t%s\t%s\t%.5f" $name($number) $transition $side [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
}
close $handle
puts "driver delays of $index pins written to $output"
