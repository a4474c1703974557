# Clocks, interfaces and resets shared by both modes; the mode file creates the clocks first

# Clock uncertainty
set_clock_uncertainty -setup 0.3 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk lite_clk}]

# The chip bounds the skew between the clk and lite_clk pins of this macro to 0.1 ns, so paths between the
# two clocks carry that skew on top of the uncertainty of each clock.
foreach {from to} {clk lite_clk lite_clk clk} {
  set_clock_uncertainty -setup 0.4 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.15 -from [get_clocks $from] -to [get_clocks $to]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {s_axis_tready m_axis_*}]
set_load 0.020 [get_ports {s_axil_*ready s_axil_bresp[*] s_axil_bvalid s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_load 0.020 [get_ports {irq scan_out[*]}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# Sample stream in
set sample_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 3.5 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Slice stream out
set slice_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 4.0 $slice_out
set_output_delay {*}$core -min 0.0 $slice_out
set_input_delay {*}$core -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# Register port
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite -max 10.0 $register_in
set_input_delay {*}$lite -min 0.0 $register_in
set_output_delay {*}$lite -max 10.0 $register_out
set_output_delay {*}$lite -min 0.0 $register_out

# Interrupt
set_output_delay {*}$core -max 5.0 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# Scan chains 0 to 14 shift on clk, chain 15 on lite_clk
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? $lite : $core}]
  set_input_delay {*}$clock -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# rst_n and lite_rst_n are asserted asynchronously and released through synchronizers. Their paths keep
# a bound on the wire delay to every reset pin, and removal is not timed because no clock launches them.
set resets [get_ports {rst_n lite_rst_n}]
set_max_delay -ignore_clock_latency 10.0 -from $resets
# Asynchronous assertion, see above: there is no launching clock to hold against.
set_false_path -hold -from $resets
