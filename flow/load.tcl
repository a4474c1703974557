# A checkpoint after the clock tree, with wire RC and the constraints of the built tree; set checkpoint first
source flow/open.tcl
read_db $build_dir/$checkpoint
source flow/rc.tcl

# The port budgets count from the mean arrival of the built tree, which at_mean_arrival finds when the
# constraints are read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc

# The platform's cells that repair must not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
