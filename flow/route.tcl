# Global route, repair on its parasitics, antenna repair, trunk routing, detailed route

source flow/common.tcl
source flow/trunk_keepout.tcl
source flow/spare_keepout.tcl
source flow/diodes.tcl
set stage 5_3_route
set report $report_dir/$stage.rpt
set stage_start [clock seconds]
set pass [expr {[info exists ::env(ROUTE_PASS)] ? $::env(ROUTE_PASS) : ""}]

# Trunk routing, in a session of its own
# The router has no per-net layer limit and leaves its guides where that is cheaper, so trunk
# wires ran up to 110 um on Metal2 and Metal3. The trunk nets are therefore routed alone, with
# Metal2 and Metal3 blocked everywhere except a window at each trunk pin. Every other net is
# special for this session so that the router leaves it alone, and it loses its guides, which
# the router would otherwise reject (DRT-0218). The wires are handed on as fixed wiring in a DEF.
if {$pass eq "trunks"} {
  read_kit_lef
  set round [expr {[info exists ::env(ROUTE_TRUNK_ROUND)] ? $::env(ROUTE_TRUNK_ROUND) : 0}]
  set repair [expr {[info exists ::env(ROUTE_TRUNK_REPAIR)] && $::env(ROUTE_TRUNK_REPAIR)}]
  if {$repair} {
    read_db $out_dir/${stage}_trunks_repair$round.odb
  } elseif {$round == 0} {
    read_db $out_dir/5_2_grt.odb
  } else {
    read_db $out_dir/${stage}_trunks_round$round.odb
  }
  set block [ord::get_db_block]
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_nets $net
    } elseif {![$net isSpecial]} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      $net setSpecial
    }
  }

  # Antenna diodes on the trunk nets
  # The diode at a register's clock pin can hang on another branch of the trunk than the pin, and
  # a fixed trunk net takes no diode in the signal pass. A trunk round that leaves an antenna miss
  # therefore saves its wiring, and a session of its own adds diodes beside the gates and finds
  # their access points, with the other nets made plain again for that. The router crashed when
  # it wrote access points back in a session with those nets special, or when blockages were taken
  # out between two of its commands. The signal pass creates the diodes again from a list.
  if {$repair} {
    set plain {}
    foreach net [$block getNets] {
      if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net clearSpecial
        lappend plain $net
      }
    }
    set known {}
    foreach inst [$block getInsts] {
      dict set known [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
    check_placement -verbose
    set file [open $out_dir/${stage}_trunk_diodes.txt a]
    foreach inst [$block getInsts] {
      if {![dict exists $known [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        puts $file [list [$inst getName] [$inst getOrient] {*}[$inst getLocation] [$net getName]]
      }
    }
    close $file
    pin_access
    foreach net $plain {
      $net setSpecial
    }
    write_db $out_dir/${stage}_trunks_round$round.odb
    exit
  }

  proc block_outside_windows {block trunk_nets} {
    # Pin windows
    # Each window is centred on the pin's access point, where the via stack lands, or covers the whole
    # pin of a macro or port. Where two windows meet, both are cut back to 0.1 um either side of the
    # middle between their pins, so that no net passes through the window of a neighbouring pin.
    set pins {}
    foreach net $trunk_nets {
      foreach iterm [$net getITerms] {
        set points [$iterm getPrefAccessPoints]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || $points eq ""} {
          set box [$iterm getBBox]
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        # An access point is stored relative to the lower left corner of its instance.
        lassign [[lindex $points 0] getPoint] x y
        lassign [$inst getLocation] left bottom
        set x [expr {$left + $x}]
        set y [expr {$bottom + $y}]
        lappend pins [list $x $y $x $y]
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set margin [dbu $::clock_trunk_pin_window]
    set windows [lmap pin $pins {
      lassign $pin x1 y1 x2 y2
      list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    }]
    set bin_size [dbu 20]
    set bins {}
    for {set i 0} {$i < [llength $pins]} {incr i} {
      lassign [lindex $pins $i] x1 y1 x2 y2
      dict lappend bins [list [expr {($x1 + $x2) / 2 / $bin_size}] [expr {($y1 + $y2) / 2 / $bin_size}]] $i
    }
    set gap [dbu 0.1]
    dict for {key members} $bins {
      lassign $key bx by
      set near {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
          if {[dict exists $bins $other]} {
            lappend near {*}[dict get $bins $other]
          }
        }
      }
      foreach i $members {
        foreach j $near {
          if {$j <= $i} {
            continue
          }
          lassign [lindex $windows $i] ax1 ay1 ax2 ay2
          lassign [lindex $windows $j] bx1 by1 bx2 by2
          if {$ax1 >= $bx2 || $bx1 >= $ax2 || $ay1 >= $by2 || $by1 >= $ay2} {
            continue
          }
          lassign [lindex $pins $i] px1 py1 px2 py2
          lassign [lindex $pins $j] qx1 qy1 qx2 qy2
          set apart_x [expr {max($qx1 - $px2, $px1 - $qx2)}]
          set apart_y [expr {max($qy1 - $py2, $py1 - $qy2)}]
          if {$apart_x >= $apart_y && $apart_x > 0} {
            if {$px2 <= $qx1} {
              set middle [expr {($px2 + $qx1) / 2}]
              lset windows $i 2 [expr {min($ax2, $middle - $gap)}]
              lset windows $j 0 [expr {max($bx1, $middle + $gap)}]
            } else {
              set middle [expr {($qx2 + $px1) / 2}]
              lset windows $j 2 [expr {min($bx2, $middle - $gap)}]
              lset windows $i 0 [expr {max($ax1, $middle + $gap)}]
            }
          } elseif {$apart_y > 0} {
            if {$py2 <= $qy1} {
              set middle [expr {($py2 + $qy1) / 2}]
              lset windows $i 3 [expr {min($ay2, $middle - $gap)}]
              lset windows $j 1 [expr {max($by1, $middle + $gap)}]
            } else {
              set middle [expr {($qy2 + $py1) / 2}]
              lset windows $j 3 [expr {min($by2, $middle - $gap)}]
              lset windows $i 1 [expr {max($ay1, $middle + $gap)}]
            }
          }
        }
      }
    }

    # Blockages on Metal2 and Metal3 outside the windows, band by band across the die
    set die [$block getDieArea]
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
      lappend edges [lindex $window 1] [lindex $window 3]
    }
    set edges [lsort -integer -unique $edges]
    set blocked {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
      set bottom [lindex $edges $i]
      set top [lindex $edges [expr {$i + 1}]]
      set openings {}
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {$y1 < $top && $y2 > $bottom && $x1 < $x2} {
          lappend openings [list $x1 $x2]
        }
      }
      set x [$die xMin]
      foreach opening [lsort -integer -index 0 $openings] {
        lassign $opening x1 x2
        if {$x1 > $x} {
          lappend blocked [list $x $bottom $x1 $top]
        }
        set x [expr {max($x, $x2)}]
      }
      if {$x < [$die xMax]} {
        lappend blocked [list $x $bottom [$die xMax] $top]
      }
    }
    set obstructions {}
    foreach name {Metal2 Metal3} {
      set layer [[ord::get_db_tech] findLayer $name]
      foreach box $blocked {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
      }
    }
    set ::trunk_windows [llength $windows]
    set ::trunk_blocked [llength $blocked]
    return $obstructions
  }
  set obstructions [block_outside_windows $block $trunk_nets]

  # A later round routes the trunk nets afresh: routed again over the earlier round's wiring, 85
  # trunk nets came back in pieces.
  if {$round > 0} {
    foreach net $trunk_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # Access points come from the main session, where they were found with every net in place, and
  # for new diodes from the repair session.
  detailed_route -no_pin_access -output_drc $report_dir/${stage}_trunks_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $report_dir/${stage}_trunks_antenna.rpt]
  set file [open $report a]
  puts $file "\n== trunk routing, round $round ([expr {[clock seconds] - $stage_start}] s)"
  puts $file "[llength $trunk_nets] trunk nets, $trunk_windows pin windows, $trunk_blocked blockages a layer"
  puts $file "trunk nets with antenna violations: $antennas"
  close $file
  if {$antennas > 0 && $round < 3} {
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    write_db $out_dir/${stage}_trunks_repair[expr {$round + 1}].odb
    exit
  }

  # Trunk wiring as fixed wires, in a DEF of its own
  set kept {}
  foreach entry [def_net_entries $block] {
    if {[string match "*+ NONDEFAULTRULE *" [lindex $entry 1]]} {
      lappend kept [regsub {\+ ROUTED } [lindex $entry 1] {+ FIXED }]
    }
  }
  write_nets_def $out_dir/${stage}_trunks.def $block $kept
  if {[llength $kept] != [llength $trunk_nets]} {
    error "[llength $kept] of [llength $trunk_nets] trunk nets written"
  }
  exit
}

# Every other net, in a session of its own
if {$pass eq "signals"} {
  read_kit
  read_db $out_dir/5_2_grt.odb
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set file [open $out_dir/${stage}_trunk_diodes.txt]
  while {[gets $file line] >= 0} {
    lassign $line name orient x y net_name

    # A repair round that starts from a database without the last round's diodes lists the same
    # diodes again, under the same names and places
    set diode [$block findInst $name]
    if {$diode ne "NULL"} {
      if {[list [$diode getOrient] {*}[$diode getLocation] [[[$diode findITerm A] getNet] getName]] ne
          [list $orient $x $y $net_name]} {
        error "trunk diode $name is listed twice, at different places or on different nets"
      }
      continue
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$block findNet $net_name]
  }
  close $file
  global_connect
  read_def -floorplan_initialize $out_dir/${stage}_trunks.def

  # Keep-out around the fixed trunk wiring, its via pads and patches included
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "trunk net [$net getName] has no wiring from the trunk routing"
    }
    lappend trunk_nets $net
  }
  set keep_out [trunk_keepout $block]
  set spare_outputs [spare_keepout $block]
  set file [open $report a]
  puts $file "\n== keep-out of [llength $trunk_nets] trunk nets: [llength $keep_out] boxes on [join $clock_trunk_layers { and }]"
  puts $file "keep-out of open spare outputs: [llength $spare_outputs] boxes on Metal2"
  close $file

  # Detailed route
  set route_args [list -output_drc $report_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  set file [open $report a]
  puts $file "\n== detailed route ([expr {[clock seconds] - $stage_start}] s)"
  close $file

  # Diodes where the routed wires still break the antenna rule, then route again
  # A diode on a fixed trunk net could not be wired, so such a diode is taken out again, and the
  # miss is left to the sign-off's antenna check. The repair can destroy the wiring of a trunk net
  # near a new diode, which the router does not build again (u_src0.capture_clk_part1 and
  # clknet_clk_core_1_543 once, beside a diode at source 0's capture gate), so each trunk net's
  # wiring is copied first and put back where it was lost. Made special for the repair instead,
  # the trunk nets crashed the global router.
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    set known {}
    foreach inst [$block getInsts] {
      dict set known [$inst getName] 1
    }
    set held {}
    foreach net $trunk_nets {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set held $net $copy
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    dict for {net copy} $held {
      if {[$net getWire] eq "NULL"} {
        puts "trunk wiring of [$net getName] restored after the antenna repair"
        [odb::dbWire_create $net] append $copy
      }
      odb::dbWire_destroy $copy
    }
    foreach inst [$block getInsts] {
      if {[dict exists $known [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        puts "removed diode [$inst getName] on trunk net [$net getName]"
        odb::dbInst_destroy $inst
      }
    }
    detailed_route {*}$route_args
  }
  foreach obstruction [concat $keep_out $spare_outputs] {
    odb::dbObstruction_destroy $obstruction
  }
  tee -file $report -append -quiet "check_antennas -report_file $report_dir/${stage}_antenna.rpt"
  if {![design_is_routed -verbose]} {
    error "design has unrouted nets"
  }

  write_db $out_dir/$stage.odb

  # Routing figures
  set violations 0
  set file [open $report_dir/${stage}_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $file
  set file [open $report a]
  puts $file "router violations $violations"
  close $file
  report_utilisation $report
  tee -file $report -append -quiet {report_wire_length -net * -detailed_route -summary}

  # Clock trunk wiring by layer. Each pin of a trunk net is reached through a via stack and a short
  # stub on the layers below Metal4, so those layers carry a few micrometres a pin.
  set trunk_csv $report_dir/${stage}_clock_trunk.csv
  report_wire_length -net [lmap net $trunk_nets {sta::find_net [$net getName]}] -detailed_route -verbose \
    -file $trunk_csv
  set lengths {}
  set pins 0
  set file [open $trunk_csv]
  gets $file header
  set columns [lrange $header 5 end]
  while {[gets $file line] >= 0} {
    incr pins [lindex $line 3]
    foreach column $columns value [lrange $line 5 end] {
      dict incr lengths [regsub {_wl$} $column {}] [expr {round($value)}]
    }
  }
  close $file
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set file [open $report a]
  puts $file "\n== clock trunk wiring, [llength $trunk_nets] nets with $pins pins, $total um"
  dict for {layer length} $lengths {
    puts $file [format "%-10s %8d um %6.2f %%" $layer $length [expr {100.0 * $length / max($total, 1)}]]
  }
  close $file
  exit
}

# Both corners in one session, as for the tree
read_kit_corners
read_db $out_dir/5_1_cts.odb
set_kit_layer_rc
set ::clock_tree_built 1
read_constraints [lindex $timing_modes 0]

# Test ports free, and shift mode's hold bound on the scan inputs, as in the tree stage
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
set_input_delay {*}$core_reference -min 0.0 [get_ports $scan_in_port*]
set_input_delay {*}$apb_reference -min 0.0 -add_delay [get_ports $scan_in_port*]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc log_timing {title} {
  set file [open $::report a]
  puts $file "\n== $title ([expr {[clock seconds] - $::stage_start}] s)"
  foreach scene {slow fast} {
    puts $file [format "%s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  close $file
}

proc log_congestion {title output} {
  set file [open $::report a]
  puts $file "\n== $title"
  foreach line [split $output "\n"] {
    if {[regexp {^(Layer|Metal|TopMetal|Total|-+$)} $line] || [regexp {GRT-0018} $line]} {
      puts $file $line
    }
  }
  close $file
}

set file [open $report w]
puts $file "stage $stage of $design"
close $file

# Layers
# Signals take Metal2 to Metal5, and the clock trunks Metal4 and Metal5 only. TopMetal1 carries the
# block's supply straps and TopMetal2 belongs to the chip. The adjustments keep Metal2 light,
# because a crowded Metal2 is what slows detailed routing at this size.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the SRAM pins, before any global route
# The SRAM clock pins have theirs from the tree stage, which timed the leads with them.
set diodes [macro_diodes [ord::get_db_block]]
detailed_placement
global_connect
set file [open $report a]
puts $file "diodes at SRAM pins and at the gates that SRAM outputs drive: $diodes"
close $file

# Pin access
# The detailed router reads the nets and their rules once, at its first command in a session, and
# keeps that copy. It must therefore meet the trunk rule in place. Read while the rule was set
# aside, the trunk nets were routed at default width and spacing but written back to the database
# at the rule's double width, 0.2 um from supply pads and signals, with no router marker.
pin_access

# Global route for the repair
# Incremental routing miscounts the resources of a net with a non-default rule: after the repair
# had rerouted 12 nets, Metal4 showed 65,523 overflows, an underflow of the usage count. The trunk
# rule is therefore set aside while the repair reroutes nets, and the final global route below
# runs afresh with it.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
tee -variable route_log "global_route -congestion_report_file $report_dir/${stage}_congestion_repair.rpt -verbose"
log_congestion "global route" $route_log
estimate_parasitics -global_routing
log_timing "timing at global route"

# Repair on global-route parasitics
# Each move is legalised and its nets routed again incrementally. Hold is repaired with 0.06 ns of
# margin. With 0.08 ns (59b5a9b), which allowed for a loss of 0.044 ns from these estimates to the
# extracted wires in an earlier release, fast-corner hold read +0.068 ns here and +0.106 ns at
# sign-off, while the 483 cells of this repair and the tree stage's 333 took 0.37 mW in the
# sustained window. With 0.06 ns this repair inserts 297 cells.
# The nets from each input port through its port buffer to the first gates are kept out of the
# hold repair, as in the tree stage (hold_port_nets in flow/common.tcl).
set hold_margin 0.06
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -verbose
hold_port_nets 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose

# As in the tree stage, slews after the hold repair get a margin of 40% and wires a length of
# 300 um at most, for the wires into the SRAM inputs, and hold is repaired once more after it.
hold_port_nets 0
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 300
hold_port_nets 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
puts "input ports whose nets and port buffer outputs are kept out of the hold repair: [hold_port_nets 0]"

# A hold cell that the repair put at an SRAM pin takes the pin away from its diode
set diodes [macro_diodes $block]
detailed_placement
global_connect
set file [open $report a]
puts $file "diodes at SRAM pins and their gates after the repair at global route: $diodes"
close $file
global_route -end_incremental
estimate_parasitics -global_routing
log_timing "timing after repair at global route"

# Final global route with the trunk rule
foreach {net rule} $trunk_nets {
  $net setNonDefaultRule $rule
}
tee -variable route_log "global_route -congestion_report_file $report_dir/${stage}_congestion.rpt -verbose"
log_congestion "global route with the trunk rule" $route_log

# Antennas
# The kit's SRAM views carry antenna areas, so check_antennas also judges the nets into the macros.
# Register clock pins of trunk nets have their diodes from the tree stage.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
detailed_placement
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/${stage}_antenna_global.rpt

# Access points of the new diodes, for the routing sessions below
pin_access
estimate_parasitics -global_routing
log_timing "timing at the final global route"
write_db $out_dir/5_2_grt.odb
write_guides $out_dir/5_2_grt.guide
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  exit
}
write_sdc -no_timestamp $out_dir/$stage.sdc

# Trunk nets first, then every other net, each in a session of its own
file delete {*}[glob -nocomplain $out_dir/${stage}_trunks_round*.odb $out_dir/${stage}_trunks_repair*.odb]
close [open $out_dir/${stage}_trunk_diodes.txt w]
for {set round 0} {$round == 0 || [file exists $out_dir/${stage}_trunks_repair$round.odb]} {incr round} {
  if {$round > 0} {
    exec env ROUTE_PASS=trunks ROUTE_TRUNK_ROUND=$round ROUTE_TRUNK_REPAIR=1 openroad -threads $num_threads \
      -no_init -exit flow/route.tcl >@ stdout 2>@ stderr
  }
  exec env ROUTE_PASS=trunks ROUTE_TRUNK_ROUND=$round openroad -threads $num_threads -no_init -exit flow/route.tcl \
    >@ stdout 2>@ stderr
}
exec env ROUTE_PASS=signals openroad -threads $num_threads -no_init -exit flow/route.tcl >@ stdout 2>@ stderr
