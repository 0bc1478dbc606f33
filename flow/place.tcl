# Placement: global placement, scan stitching, repair, detailed placement

source flow/common.tcl
source flow/scan.tcl
load_stage $out_dir/4_pdn.odb
read_constraints [lindex $timing_modes 0]

# Request flops at the west pins
# The accept logic of each source joins its port inputs with its request flops, the loads of its
# src ready nets. Global placement does not see the detour around the delay macros, and left free
# it put the accept logic of src0 beside the src1 pins. We hold the request flops beside their
# ready pins through global placement, which keeps each accept logic, and with it the ready flops,
# at its own pins. Detailed placement legalises them with the rest.
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
set request_flops {}
set row_use {}
foreach bterm [$block getBTerms] {
  if {![string match src*_ready* [$bterm getName]]} {
    continue
  }
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set flop [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$flop getMaster] isSequential]} {
      continue
    }
    set row NULL
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box xMin] < $core_x || [$box xMin] > $core_x + [dbu 20]} {
        continue
      }
      if {$row eq "NULL" || abs([$box yMin] - $pin_y) < abs([[$row getBBox] yMin] - $pin_y)} {
        set row $candidate
      }
    }
    dict incr row_use [$row getName]
    set offset [expr {([dict get $row_use [$row getName]] - 1) * 2 * [[$flop getMaster] getWidth]}]
    $flop setOrient [$row getOrient]
    $flop setLocation [expr {[[$row getBBox] xMin] + $offset}] [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lappend request_flops $flop
  }
}
if {$request_flops eq {}} {
  error "no request flops on the src ready nets"
}

# Global placement
# Timing-driven placement works here because the chains are stitched only after it; its repair
# rounds keep their buffers.
set density_args [list -density $place_density]
if {$gpl_timing_driven} {
  lappend density_args -timing_driven
}
global_placement {*}$density_args
foreach flop $request_flops {
  $flop setPlacementStatus PLACED
}

# Capture flops at the macro pins
# The SRAM read leaves about 0.7 ns after its derated clock-to-output, so every flop that takes a
# DOUT bit straight from its pin goes just outside the halo in front of that pin. The legaliser
# spreads them along the edge.
set block [ord::get_db_block]
set halo [dbu $macro_halo]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getITermCount] != 2} {
      continue
    }
    foreach term [$net getITerms] {
      if {$term ne $iterm} {
        set load $term
      }
    }
    set flop [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$flop getMaster] getName] ni [dict values $scan_twins]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - $row_height}]
    }
    $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
    incr moved
  }
}
puts "capture flops moved to their macro pins: $moved"

# Chains by location
stitch_scan_chains

# One tie cell for each constant pin, beside it
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout $tie
}

# Slew, capacitance and fanout
# The test inputs are constants in every timed mode; we free them here so that their nets get
# buffered for the fanout limit too.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}

# A buffer at every port, so that the block's pins see one known cell
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design
read_constraints [lindex $timing_modes 0]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area

finish_stage 5_place

# Congestion estimate by global routing; the database keeps no routes
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
tee -variable route_log "global_route -allow_congestion -verbose -congestion_report_file $report_dir/5_place_congestion.rpt"
set report [open $report_dir/5_place.rpt a]
puts $report "\n== global route estimate ([expr {[clock seconds] - $start}] s)"
foreach line [split $route_log "\n"] {
  if {[regexp {^(Layer|Metal|TopMetal|Total)} $line]} {
    puts $report $line
  }
}
close $report
estimate_parasitics -global_routing
report_mode_timing $report_dir/5_place.rpt "[lindex $timing_modes 0] after global route" 0
