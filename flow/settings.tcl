# Names and kit views shared by the Yosys and OpenROAD scripts

set design_top backprojector
set build_dir build/flow
set report_dir $build_dir/reports

# Kit views
# The technology and cell LEFs are the flow platform's copies, which sign-off reads too.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_1024x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_cell.lef

set corner_libs(slow) [list \
  $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

# Cells that the flow maps to and swaps
set flop_cell sg13g2_dfrbpq_1
set scan_flop_cell sg13g2_sdfrbpq_1

# Regular expression on a macro's instance name (g_bank[3].u_bank.u_sram.u_macro); its group is the bank index.
set bank_pattern {(?:g_bank\\?\[|u_bank_)([0-7])}

# Signal routing stays below the grid's Metal5 and TopMetal1 straps' share; TopMetal2 is the chip's.
set routing_layers Metal1-Metal5

# Scan: chains 0 to 14 on clk, the last on lite_clk. Synchronizer flops carry this in their names.
set scan_chain_count 16
set sync_pattern sync
