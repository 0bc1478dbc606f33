# Floorplan: scan flops, the frozen outline, macros, pins, tracks, spare cells

source flow/common.tcl
source flow/scan.tcl

read_kit
read_verilog $netlist
link_design $design
set_kit_layer_rc
set block [ord::get_db_block]

replace_scan_flops

# Cell area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Rows start on a whole row pitch from the die edge.
set row_height [microns [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]
set site_width [microns [[[ord::get_db] findMaster sg13g2_fill_1] getWidth]]
set width $core_width
set height $core_height
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 ||
    abs($height / $row_height - round($height / $row_height)) > 1e-6} {
  error "core outline $width x $height um is off the site grid"
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "core %.2f x %.2f um = %.0f um2, utilisation %.2f %%" $width $height [expr {$width * $height}] \
  [expr {100.0 * $utilization}]]
puts [format "die %.2f x %.2f um = %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# Tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $strap_layer

source flow/macros.tcl
source flow/pins.tcl
source flow/spares.tcl

finish_stage 2_floorplan
