# Placement: global placement, scan stitching, repair, detailed placement

source flow/common.tcl
source flow/scan.tcl
load_stage $out_dir/4_pdn.odb
read_constraints [lindex $timing_modes 0]

# Ready logic at the west pins
# Each source's valid, slot and start form its accept, and the two accepts select one of four
# precomputed outcomes in the last gates before the ready flops. Global placement does not see the
# detour round the delay macros: left free, it put the ready flops and their selects east of the
# macros, 460 um from their pins, and the accept of source 0 went round them through four buffers.
# We place the accept gates, the ready selects, the ready flops and the request flops of each source
# in the west rows beside its own pins and hold them there through global placement. Only the
# accept nets then join the two sides, down the routing channel west of the delay macros.
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]

# Sources whose input ports reach each gate, and the flops where they end
set fed {}
set ends {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp $source_regexp [$bterm getName] -> source]} {
    continue
  }
  set pending [list [$bterm getNet]]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $fed $inst $source]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set ends $inst $source 1
        continue
      }
      dict set fed $inst $source 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Flops that take both accepts, and the gates from the ports to them
# A ready flop goes to the source of its pin. The step flop goes to source 0, so that each accept
# crosses to the selects of two flops.
set ready_logic {}
set readers {}
set levels {}
dict for {flop sources} $ends {
  if {[dict size $sources] < 2} {
    continue
  }
  set source 0
  foreach bterm [[[$flop findITerm Q] getNet] getBTerms] {
    regexp "^src(\[01\])_ready" [$bterm getName] -> source
  }
  dict lappend ready_logic $source $flop
  set pending [list [[$flop findITerm D] getNet] 1]
  while {$pending ne {}} {
    set pending [lassign $pending net level]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || ![dict exists $fed $inst]
        || ([dict exists $readers $inst] && $source in [dict get $readers $inst])} {
      continue
    }
    dict lappend readers $inst $source
    if {![dict exists $levels $inst] || [dict get $levels $inst] > $level} {
      dict set levels $inst $level
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet] [expr {$level + 1}]
      }
    }
  }
}

# Request flops, loads of the src ready nets
foreach bterm [$block getBTerms] {
  if {![regexp "^src(\[01\])_ready" [$bterm getName] -> source]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      dict lappend ready_logic $source [$iterm getInst]
    }
  }
}

# A gate that feeds one side only goes to that side. A gate that feeds both is accept logic and
# goes to the source whose ports drive it.
dict for {inst sources} $readers {
  if {[llength $sources] == 1} {
    dict lappend ready_logic [lindex $sources 0] $inst
    continue
  }
  set drivers [dict keys [dict get $fed $inst]]
  if {[llength $drivers] != 1} {
    error "[$inst getName] joins both sources' inputs to flops on both sides"
  }
  dict lappend ready_logic [lindex $drivers 0] $inst
}
if {[dict size $ready_logic] != 2} {
  error "no ready logic found for both sources"
}
set inst_side {}
dict for {source insts} $ready_logic {
  foreach inst $insts {
    dict set inst_side $inst $source
  }
}

# Crossing nets
# Each net from one side's ready logic to the other's gets a buffer of its own that drives only the
# far loads, about 310 um away down the channel. The net is kept from further repair, which would
# split it for the 300 um wire limit of the tree stage with a buffer that can only stand at one end.
dict for {inst source} $inst_side {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set far {}
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {[dict exists $inst_side $other] && [dict get $inst_side $other] != $source} {
        lappend far "[$other getName]/[[$load getMTerm] getName]"
      }
    }
    if {$far eq {}} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $ready_crossing_buffer -net [get_nets [$net getName]] \
      -load_pins [get_pins $far] -buffer_name ready_crossing_buffer -net_name ready_crossing]
    set buffer [$block findInst [get_full_name $buffer]]
    set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
    dict lappend ready_logic $source $buffer
    puts "net [$net getName] crosses from source $source to [llength $far] pins of the other, through [$buffer getName]"
  }
}

# West rows nearest each source's pins, flops first and then the gates by their distance in gates
# from the flops, so that each gate lies near the gates it drives
set held {}
set row_span [dbu 40]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {source insts} $ready_logic {
  set pin_sum 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[regexp $source_regexp [$bterm getName] -> pin_source] && $pin_source == $source} {
      set box [$bterm getBBox]
      incr pin_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pin_count
    }
  }
  set pin_y [expr {$pin_sum / $pin_count}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == $core_x} {
      lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $core_x]
    }
  }
  set rows [lsort -integer -index 1 $rows]
  set order {}
  foreach inst $insts {
    dict set order [$inst getName] [list $inst [expr {[dict exists $levels $inst] ? [dict get $levels $inst] : 0}]]
  }
  set order [lsort -integer -stride 2 -index {1 1} [lsort -stride 2 -index 0 $order]]
  foreach {name item} $order {
    set inst [lindex $item 0]
    set width [[$inst getMaster] getWidth]
    for {set i 0} {$i < [llength $rows]} {incr i} {
      lassign [lindex $rows $i] row distance x
      if {$x + $width <= $core_x + $row_span} {
        break
      }
    }
    if {$i == [llength $rows]} {
      error "no room in the west rows for the ready logic of source $source"
    }
    lset rows $i 2 [expr {$x + $width + $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts [format "ready logic of source %s: %d cells held at the west edge by its pins (y %.1f um)" \
    $source [dict size $order] [microns $pin_y]]
}

# Global placement
# Timing-driven placement works here because the chains are stitched only after it; its repair
# rounds keep their buffers.
set density_args [list -density $place_density]
if {$gpl_timing_driven} {
  lappend density_args -timing_driven
}
global_placement {*}$density_args
foreach inst $held {
  $inst setPlacementStatus PLACED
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
