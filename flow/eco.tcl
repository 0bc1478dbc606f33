# Timing ECO on the routed database: the last hold, setup and slew misses, routed with every other wire held

source flow/common.tcl
source flow/layout.tcl
source flow/diodes.tcl
set stage 5_4_eco
set report $report_dir/$stage.rpt
set mode [lindex $timing_modes 0]
set hold_margin 0.02

# Once started, the setup repair works up to the release bar of +0.2 ns and a little over, because
# sizing alone is cheap here. With 0.02 ns it left the reset tree from presetn at +0.14 ns in capture
# mode, a chain of ten buf_1 that placement built.
set setup_margin 0.25

# Test margins
# To try the stage on a database that meets timing, ECO_TEST_SETUP_MARGIN and ECO_TEST_HOLD_MARGIN
# (ns) count every endpoint with less slack than they give as a miss, and the repair works to them.
set setup_trigger 0.0
set hold_trigger 0.0
if {[info exists ::env(ECO_TEST_SETUP_MARGIN)]} {
  set setup_trigger $::env(ECO_TEST_SETUP_MARGIN)
  set setup_margin [expr {max($setup_margin, $setup_trigger)}]
}
if {[info exists ::env(ECO_TEST_HOLD_MARGIN)]} {
  set hold_trigger $::env(ECO_TEST_HOLD_MARGIN)
  set hold_margin [expr {max($hold_margin, $hold_trigger)}]
}

# Extraction, in a session of its own
# Extraction rewrites the routed wires in memory: it drops the router's patches and left diagonal
# jogs at the SRAM pins that the router then refused (DRT-1010). A session that extracts therefore
# never writes the database.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out_dir/$stage.nominal.spef
  set file [open $out_dir/$stage.nominal.spef]
  set text [read $file]
  close $file

  # The kit's extraction rules are nominal. We scale their capacitance by the spread of the kit's
  # other rule sets, up 12% for the slow corner and down 12% for the fast one.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $out_dir/$stage.$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
  exit
}

# The ECO works in the main mode with scan_en and test_mode free and with shift mode's hold bound
# on the scan inputs, as the tree and route stages do. The final stage times every mode on the
# result.
set input $out_dir/5_3_route.odb
set file [open $report w]
puts $file "stage $stage of $design"
close $file
exec env ECO_EXTRACT=$input openroad -threads $num_threads -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr

read_kit_corners
read_db $input
set_kit_layer_rc

# Nets in the SPEF keep their extracted parasitics. Placement estimates stand behind them, so that
# the repair sees some wire on every net it makes; with no estimate at all it drove a 106 fF net with
# a buf_1 and took the slew at an SRAM pin from 0.77 to 0.95 ns.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$stage.$corner.spef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $mode
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
set_input_delay {*}$core_reference -min 0.0 [get_ports $scan_in_port*]
set_input_delay {*}$apb_reference -min 0.0 -add_delay [get_ports $scan_in_port*]

set file [open $report a]
puts $file "\n== mode $mode, routed and extracted"
foreach scene {slow fast} {
  puts $file [format "%s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $file
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format end}


# Only a miss starts the ECO. The violation counts are read after the check report, which sets them
# up; read before it, the fanout count crashed the timer. Fanout is left out: the only nets over 8
# are those where the antenna repair put its diodes, which don't count against the limit.
set misses 0
foreach scene {slow fast} {
  if {[sta::worst_slack -max -scene $scene] < $setup_trigger || [sta::worst_slack -min -scene $scene] < $hold_trigger} {
    incr misses
  }
}
foreach check {slew capacitance} {
  incr misses [sta::max_${check}_violation_count]
}
if {$setup_trigger > 0 || $hold_trigger > 0} {
  set file [open $report a]
  puts $file [format "\ntest margins: setup %.3f ns, hold %.3f ns" $setup_trigger $hold_trigger]
  close $file
  tee -file $report -append -quiet "report_checks -path_delay max -scenes slow -slack_max $setup_trigger \
    -group_path_count 100 -format end"
  tee -file $report -append -quiet "report_checks -path_delay min -slack_max $hold_trigger -group_path_count 100 \
    -format end"
}
set block [ord::get_db_block]
if {$misses == 0} {
  write_db $out_dir/$stage.odb
  exit
}

# Repair
# Only new and resized cells may move: the rest is locked for the legaliser. The trunk wiring is
# fixed and the held route cannot touch it, so the trunk nets and every cell on them are kept as
# they are.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set kept {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach object [list $net {*}[lmap iterm [$net getITerms] {$iterm getInst}]] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend kept $object
    }
  }
}

# Hold cells that setup paths pay for and hold no longer needs
# The route stage's hold repair can put a delay on a net that setup-critical paths share, and the
# repairs after it can leave that delay unneeded. In the first build of release 1.6 a dlygate4sd3_1
# of 0.71 ns stood on source 0's accept, which feeds its ready, step and full-flag flops, with 0.38 ns
# of hold slack through it at the fast corner. A hold cell on a path with less than 0.5 ns of setup
# slack is taken out when every path through it keeps the hold margin without the cell's own delay,
# at both corners. The hold repair below puts back any delay that is still needed.
proc through_delay {name scene} {
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $name/X] -scenes $scene -format full -digits 4
  set text [sta::redirect_string_end]
  if {![regexp "(\[0-9.\]+)\\s+\[0-9.\]+ \[v^\] $name/X " $text -> delay]} {
    error "no delay of $name at the $scene corner"
  }
  return $delay
}
set unneeded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [$inst isDoNotTouch] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set pin [get_pins $name/X]
  set paths [find_timing_paths -path_delay max -through $pin -scenes slow]
  if {$paths eq {} || [[lindex $paths 0] slack] * 1e9 >= 0.5} {
    continue
  }
  set setup [expr {[[lindex $paths 0] slack] * 1e9}]
  set spare_hold {}
  foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay min -through $pin -scenes $scene]
    if {$paths eq {}} {
      set spare_hold {}
      break
    }
    lappend spare_hold [expr {[[lindex $paths 0] slack] * 1e9 - [through_delay $name $scene]}]
  }
  if {[llength $spare_hold] == 2 && [tcl::mathfunc::min {*}$spare_hold] > $hold_margin} {
    lappend unneeded $name
    set file [open $report a]
    puts $file [format "hold cell %s (%s) taken out: setup %+.3f ns through it, hold without it %+.3f slow, %+.3f fast" \
      $name [[$inst getMaster] getName] $setup {*}$spare_hold]
    close $file
  }
}

# The resizer refuses to remove a delay cell (RSZ-0097), so each one's loads go back to its input net
foreach name $unneeded {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The estimator takes no netlist change on top of read parasitics (EST-0104), so both are set up
# again. A joined net keeps its extracted wires up to the old pins until the held route.
if {$unneeded ne {}} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$stage.$corner.spef
  }
}

# Repair on the extracted parasitics
# On a routed database repair_timing re-estimates the nets it changes with the incremental global
# router, and with none in the session it crashed (GlobalRouter::getPinGridPositions). So the nets
# are routed globally first, with the trunk rule set aside as in the route stage, because the
# incremental router miscounts a rule's resources. These guides serve the repair only, and the held
# route makes its own. Rebuffering, buffer removal and cloning build a net's tree from its global
# route and stopped on one (RSZ-0074, a route to 1 of 3 pins), so setup is repaired by sizing and
# pin swaps alone.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
global_route
global_route -start_incremental

# Slew misses on the extracted wires
# A hold delay cell can stand far from the SRAM input that it drives, and it has no larger size.
# repair_design judges the net on its global route, where such a miss did not show, so each macro
# pin over its limit on the extracted wires gets a buffer beside it. For the same reason it left an
# o21ai_1 driving 144 um of wire at 1.044 ns in the first ECO of release 1.6, so a gate output over
# the limit gets a buffer beside it that drives the whole net.
set slew_buffers 0
set driver_buffers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 $split-1]]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [string range $pin_name $split+1 end]]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] \
      -location [list [microns $x] [microns $y]] -buffer_name eco_slew_buffer[incr slew_buffers]
    continue
  }
  set net [$iterm getNet]
  if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$inst isDoNotTouch]} {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
    -location [list [microns $x] [microns $y]] -buffer_name eco_driver_buffer[incr driver_buffers]
}
set file [open $report a]
puts $file "\nbuffers beside macro pins over their slew limit: $slew_buffers"
puts $file "buffers beside gate outputs over their slew limit: $driver_buffers"
close $file
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -verbose
hold_port_nets 1
repair_timing -hold -hold_margin $hold_margin -verbose
hold_port_nets 0

# A cell that the repair put at an SRAM pin takes the pin away from its diode
set diodes [macro_diodes $block]
global_connect
set file [open $report a]
puts $file "diodes at SRAM pins and their gates after the repair: $diodes"
close $file
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
global_route -end_incremental
check_placement -verbose
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
foreach object $kept {
  $object setDoNotTouch 0
}
set file [open $report a]
puts $file "\n== after the repair, global-route estimates on its nets"
foreach scene {slow fast} {
  puts $file [format "%s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $file

# Nets to route again
# Every net on a new, removed, resized or moved cell, or on a cell whose pins changed nets. So is
# every net with Metal1 or Via1 within 0.2 um of a changed cell, or with Metal2 within 0.2 um of a
# column of its signal pins. Held in place, such Metal2 left a new pin unreachable in the 1.1 ECO.
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set now [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    dict unset before $name
    continue
  }
  dict unset before $name
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name entry} $before {
  foreach net_name [lindex $entry 3] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name 1
    }
  }
}

# The repair also drops the wiring of some nets that it leaves connected as they were (23 nets on the
# first trial, one of them outside the list above), so every net without wiring is routed again too.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
    && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr unwired
  }
}

# Wires over the changed cells
set margin [dbu 0.2]
set bin_size [dbu 10]
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend areas [list Metal1 [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin
      lappend areas [list Metal2 [expr {[$pin xMin] - $margin}] [$box yMin] [expr {[$pin xMax] + $margin}] [$box yMax]]
    }
  }
}
set bins {}
foreach area $areas {
  lassign $area layer x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      dict lappend bins [list $bx $by] $area
    }
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    set name [$layer getName]
    if {$name eq "Via1"} {
      set name Metal1
    } elseif {$name ni {Metal1 Metal2}} {
      continue
    }
    set hit 0
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size && !$hit} {incr bx} {
      for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size && !$hit} {incr by} {
        if {![dict exists $bins [list $bx $by]]} {
          continue
        }
        foreach area [dict get $bins [list $bx $by]] {
          lassign $area area_layer a1 b1 a2 b2
          if {$area_layer eq $name && $a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] 1
      incr crossing
      break
    }
  }
}
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
    error "trunk net $name would have to be routed again, over or beside a changed cell"
  }
}
set file [open $report a]
puts $file "\nECO: [llength $changed] cells new, resized or moved, [dict size $before] removed,\
  [dict size $touched] nets to route again ($crossing of them for wires over a changed cell, $unwired left\
  without wiring by the repair)"
close $file

# A repair that changed no cell leaves the routed database as it was. The held route cannot run
# on an empty list, and the final stage and sign-off then judge what the repair left.
if {[dict size $touched] == 0} {
  file copy -force $input $out_dir/$stage.odb
  exit
}

# Access points of the changed cells, found while every net is plain: the router stops (DRT-0300)
# when it writes access points back in the held routing session, where the other nets are special.
pin_access
set file [open $out_dir/${stage}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
write_db $out_dir/${stage}_edit.odb

# Routed again with every other wire held, a net can detour on Metal2, and one ran 337 um up the west
# edge that way to a gate beyond the reach of any spare diode, at a ratio of 323 against 200. The
# global router therefore lifts such runs to a higher layer by a jumper before detailed routing.
exec env ROUTE_HELD_START=$out_dir/${stage}_edit.odb ROUTE_HELD_NETS=$out_dir/${stage}_nets.txt \
  ROUTE_HELD_OUTPUT=$out_dir/${stage}_routed.odb ROUTE_HELD_STAGE=$stage ROUTE_HELD_JUMPERS=1 \
  openroad -threads $num_threads -no_init -exit flow/route_held.tcl >@ stdout 2>@ stderr

# Antennas of the nets routed again
# The held route cannot add cells, and a net routed again to an SRAM input of the first 1.5 build
# reached a ratio of 207 against sign-off's 200. The metal-only change stage's antenna pass mends
# such a miss with the nearest free spare diode and routes the net again, for up to three routes.
# It works on its own file names, and writes this stage's database once no miss is left.
file delete {*}[glob -nocomplain $out_dir/metal_change_edit*.odb $out_dir/metal_change_nets*.txt \
  $out_dir/metal_change_routed*.odb] $out_dir/$stage.odb
file rename $out_dir/${stage}_routed.odb $out_dir/metal_change_routed1.odb
file copy $out_dir/${stage}_nets.txt $out_dir/metal_change_nets1.txt
for {set round 1} {![file exists $out_dir/$stage.odb]} {incr round} {
  exec env METAL_CHANGE_PASS=antennas METAL_CHANGE_ROUND=$round METAL_CHANGE_START=$input \
    METAL_CHANGE_LIST=$out_dir/${stage}_nets.txt openroad -threads $num_threads -no_init -exit \
    flow/metal_change.tcl >@ stdout 2>@ stderr
  if {[file exists $out_dir/$stage.odb]} {
    break
  }
  set next [expr {$round + 1}]
  exec env ROUTE_HELD_START=$out_dir/metal_change_edit$next.odb ROUTE_HELD_NETS=$out_dir/metal_change_nets$next.txt \
    ROUTE_HELD_OUTPUT=$out_dir/metal_change_routed$next.odb ROUTE_HELD_STAGE=${stage}_$next ROUTE_HELD_JUMPERS=1 \
    openroad -threads $num_threads -no_init -exit flow/route_held.tcl >@ stdout 2>@ stderr
}
