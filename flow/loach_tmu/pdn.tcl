add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the TopMetal2 straps cross the whole die as the unit's supply pins and are fed
# at the west and east edges, with one pair centred in each channel so that its
# short TopMetal1 pieces reach them (sign-off's feed points follow these figures)
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2 -starts_with GROUND
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 8.0 -spacing 8.0 -pitch 64.0 -offset 4.0
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(POWER_STRAP_WIDTH) -spacing $::env(POWER_STRAP_SPACING) \
  -pitch $::env(POWER_STRAP_PITCH) -offset $::env(POWER_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# the partitions' TopMetal1 supply pins meet the straps from below
define_pdn_grid -name partitions -macro -cells tmu_pipe -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
