source flow/libraries.tcl
set out $::env(FLOW_OUT)
read_db $out/floorplan.odb

# SUPPLY NETS
# VDDARRAY! of each SRAM joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset $m5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset $tm1_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The core grid's Metal5 straps run over every SRAM and land on its Metal4 supply pins.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen

# CHECKS
foreach net {VDD VSS} { check_power_grid -net $net }
write_db $out/pdn.odb
