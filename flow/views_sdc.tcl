# Constraints of one mode (MODE) for the chip, one file a corner, naming only the block's ports
source flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "9_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir/work

set corners {slow typ fast}
set corner_libs(typ) [list \
  $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}
read_db $build_dir/$checkpoint.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/parasitics/${checkpoint}_$corner.spef
}
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
write_sdc -digits 4 $views_dir/work/$mode.sdc

# Clock arrival at a reference register
# The block's budgets count from the clock at a port register near the mean arrival, which the timing
# model hides behind its clock pin. The chip's files give each delay against the clock pin instead, with
# that register's arrival added: the late one to -max and the early one to -min, as sign-off counts them.
# The arrival changes with the corner, so the corners get a file each.
proc register_arrival {name clock corner side} {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {![llength $found]} { error "no $side arrival of $clock at $name ($corner)" }
  return [tcl::mathfunc::$side {*}$found]
}

# Arrivals are searched on demand
sta::worst_slack -max
sta::worst_slack -min

set source [open $views_dir/work/$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set delay_pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*)$}
foreach corner $corners {
  set target [open $views_dir/${design_top}_${mode}_$corner.sdc w]
  puts $target "# Written by flow/views_sdc.tcl from flow/constraints/$mode.sdc and the final database, $corner corner"
  set body 0
  foreach line $lines {
    if {[string match "current_design *" $line]} { set body 1 }
    if {!$body} continue
    if {[regexp $delay_pattern $line -> command direction value clock side options pin ports]} {
      set arrival [register_arrival $pin $clock $corner $side]
      set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $command $value $clock $side $options $ports]
    }
    if {[regexp {get_pins|get_cells|get_nets|reference_pin} $line]} {
      error "$mode constraints keep an object inside the block: $line"
    }
    puts $target $line
  }
  close $target
}
