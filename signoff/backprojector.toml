# Sign-off configuration of the backprojector; the limits are the specification's.
include = "signoff/backprojector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Drivers and loads of the ports, from the specification's integration notes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
load_ff = 20

[[timing.port]]
name = "irq"
load_ff = 20

# Scan ports shift at 20 MHz with half the period outside
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20

# The functional budgets hold in shift mode too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Coverage exclusions
[[coverage.exclude]]
module = "band_control"
text = ["default: begin"]
reason = "the engine state only takes its five named one-hot codes and a half state its three named codes, so no input reaches the default arm of either case"
