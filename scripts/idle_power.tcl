# Power of a final database from a VCD, at the typical corner in functional mode
source flow/settings.tcl
set corner_libs(typ) [list \
  $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]

set_thread_count $::env(THREADS)
define_corners typ
foreach lib $corner_libs(typ) { read_liberty -corner typ $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

read_vcd -scope $::env(SCOPE) $::env(VCD)

# Pins with and without activity from the VCD. OpenSTA's own summary subtracts counts of two differently
# filtered pin sets, so the script counts the listed pins instead.
report_activity_annotation
report_activity_annotation -report_annotated -report_unannotated > $::env(RESULT)_pins.txt

report_power -digits 4
report_power -digits 6 -format json > $::env(RESULT)_power.json
