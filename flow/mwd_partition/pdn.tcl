# mwd_partition: power grid, with the TopMetal1 straps as the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 over the SRAM supply pins
# Turned by R90 and R270, the SRAMs' upright Metal4 pins run east to west, as
# Metal5 does, so each pin gets a Metal5 strap laid exactly over it and the
# TopMetal1 straps cross those.
mirror_macro_supply_pins $sram Metal5

define_pdn_grid -name bank_straps -existing

# cell rows and TopMetal1 straps
# A pitch of 36 um puts a VDD strap over the 38.8 um band of every SRAM whose
# short VDD! pins feed its periphery.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 36.0 -offset 9.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM pins to their Metal5 straps, and those to TopMetal1
define_pdn_grid -name banks -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
