# Synthesis: yosys -c flow/synth.tcl, with RTL_FILES from make
yosys -import
source flow/settings.tcl

set slow_libs $corner_libs(slow)
set lib_args [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]

# Read cells and RTL
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $design_top {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Keep one module per unit of the top, so that cells can be counted per unit
set units [tee -q -s result.string select -list-mod $design_top/* %M]
set units [lsearch -all -inline -not -glob [split [string trim $units] "\n"] {sg13g2_*}]
set units [lsearch -all -inline -not -exact $units $sram_cell]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# Generic synthesis
synth -top $design_top -flatten -run :fine
synth -top $design_top -run fine:check -noabc
opt_clean -purge

# Flops keep their register names
splitnets
yosys rename -wire t:*DFF*
# Every flop maps to the one cell that scan_replace swaps for its scan twin.
set flop_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}
dfflibmap -liberty [lindex $slow_libs 0] {*}[concat {*}[lmap cell $flop_dont_use {list -dont_use $cell}]]
opt
setundef -zero

# Logic mapping
# ABC's own script maps for delay with area recovery; it gave a third fewer cells than an area-only map.
# Clock gates, latches, delay cells and tri-states are instantiated by hand or not at all.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*
}
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc {*}$lib_args {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] \
  -constr $constraint_file -D 10000
splitnets
opt_clean -purge

# Constants and pass-through wires
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Cells per unit, before flattening
file mkdir $report_dir
tee -q -o $report_dir/synth_units.json stat -json {*}$lib_args
select $design_top
write_json -selected $build_dir/synth_top.json
select -clear
exec $::env(PYTHON) flow/synth_units.py $report_dir/synth_units.json $build_dir/synth_top.json \
  $design_top $report_dir/synth_units.txt

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
tee -o $report_dir/synth_check.txt check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
