# Power grid
source flow/open.tcl
read_db $build_dir/2_floorplan.odb

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails reach the TopMetal1 straps through via stacks at each crossing. The TopMetal1 straps run
# over the whole die and are the block's supply pins; the chip's TopMetal2 crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Each Metal5 strap lies midway between two rails, 0.67 um clear of both, and joins TopMetal1 only. A strap
# laid on a rail and joined to it took a Via1-Via4 stack along its whole length, a wall across every
# vertical track on Metal2 and Metal4 that global routing could not cross. The pitch is an even number of
# rows, so each strap keeps the same neighbours.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 1.78 -pitch 105.84 -offset 51.03 \
  -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4 (VDD! only within 47 um of the pin edge), so dense
# Metal5 straps cross them and every pin gets vias.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
