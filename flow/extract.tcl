# Parasitics of a routed checkpoint at the slow and fast corners; CHECKPOINT names it
source flow/settings.tcl
set checkpoint $::env(CHECKPOINT)
read_db $build_dir/$checkpoint.odb

# Cut resistances are the technology LEF's, as in sign-off; the flow's RC setting changes them in the database.
set handle [open $tech_lef]
set layer ""
set cut 0
while {[gets $handle line] >= 0} {
  if {[regexp {^LAYER\s+(\w+)} $line -> layer]} { set cut 0 }
  if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut 1 }
  if {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $handle

# The kit's rules are nominal, and serve the typical corner. Sign-off takes maximum RC at the slow corner and minimum at the fast one
# as 1.12 and 0.88 times their capacitance, which the scaled C_UNIT of each copy gives.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
file mkdir $build_dir/parasitics
set nominal $build_dir/parasitics/${checkpoint}_typ.spef
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $build_dir/parasitics/${checkpoint}_$corner.spef
}
