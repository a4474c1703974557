# Flow constraints for placement and repair: the functional clocks with scan_en and test_mode left
# free, so that repair buffers the scan enable and sees the hold of the shift paths
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name lite_clk -period 20.0 [get_ports lite_clk]

source flow/constraints/block.sdc

# Scan controls
set_input_delay {*}$core -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# Scan controls and scan ports change at the 50 ns shift rate, which is five core cycles.
set_multicycle_path -setup -end 5 -from [get_ports {scan_en test_mode scan_in[*]}]
# Hold stays at the launch edge of the five-cycle setup above, counted in capture cycles.
set_multicycle_path -hold -end 4 -from [get_ports {scan_en test_mode scan_in[*]}]
# scan_out is sampled at the 50 ns shift rate, see above.
set_multicycle_path -setup -end 5 -to [get_ports {scan_out[*]}]
# Hold stays at the launch edge of the five-cycle setup above, counted in capture cycles.
set_multicycle_path -hold -end 4 -to [get_ports {scan_out[*]}]
