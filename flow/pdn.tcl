# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 over the macros

source flow/common.tcl
load_stage $out_dir/2_floorplan.odb

# Supply pins of cells and macros
# Global connection skips dont_touch cells (ODB-0383), which would leave the spare tie and logic
# cells without supplies, so they are freed for it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "supplies: [llength $held] dont_touch cells connected"

set_voltage_domain -name Core -power $power_net -ground $ground_net

# Core grid
define_pdn_grid -name core -voltage_domains Core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Macro grid: stripes across the macros' Metal4 supply pins, joined to the straps above
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_grid_halo -voltage_domains Core \
  -grid_over_boundary
add_pdn_stripe -grid macros -layer $macro_stripe_layer -width $macro_stripe_width \
  -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid macros -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid macros -layers [list $macro_stripe_layer $strap_layer]

pdngen

# Every supply pin must reach the grid
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

finish_stage 4_pdn
