# Floorplan and scan targets on the placed database: openroad -no_init -exit scripts/check_floorplan.tcl

source flow/config.tcl

set placed_file [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$out_dir/5_place.odb"}]
set floorplan_file $out_dir/2_floorplan.odb

# The outline was fixed at the RTL freeze of release 1.0, where the scan netlist gave 52% within
# the rounding to whole rows and sites. Later netlists keep that outline, so the die and pins stay
# those of the released abstract, and their starting utilisation is only reported. It may not fall
# below the frozen figure's rounding, which would mean a larger outline.
set start_tolerance 0.005
# Placement adds the repair buffers for the fanout limit of 8 (the scan enable and the coefficient
# words among them) and a tie cell beside each constant pin. Four points hold them; more would mean
# that the outline no longer fits the logic.
set placed_headroom 0.04
set chain_tolerance_pct 1.0
set chain_tolerance_flops 4

set failures 0
proc pass {item text} {
  puts "PASS $item: $text"
}
proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}

proc open_database {file} {
  if {![file readable $file]} {
    puts "ERROR missing database $file"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

set db [open_database $placed_file]
set block [[$db getChip] getBlock]
set floorplan_db [open_database $floorplan_file]
set floorplan_block [[$floorplan_db getChip] getBlock]
set unit [$block getDbUnitsPerMicron]
set tech [$db getTech]

proc um {value} {
  return [format %.2f [expr {double($value) / $::unit}]]
}

proc overlaps {box rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilisation
proc utilisation {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

set start [utilisation $floorplan_block]
set placed [utilisation $block]
if {$start >= $core_utilization - $start_tolerance && $start <= $core_utilization + $placed_headroom} {
  pass utilisation [format "%.2f %% at the floorplan on the frozen outline (%.0f %% at the RTL freeze)" \
    [expr {100 * $start}] [expr {100 * $core_utilization}]]
} else {
  fail utilisation [format "%.2f %% at the floorplan on the frozen outline, outside %.1f to %.0f %%" \
    [expr {100 * $start}] [expr {100 * ($core_utilization - $start_tolerance)}] \
    [expr {100 * ($core_utilization + $placed_headroom)}]]
}
if {$placed >= $start - $start_tolerance && $placed <= $core_utilization + $placed_headroom} {
  pass utilisation [format "%.2f %% after placement and repair, at most %.0f %%" [expr {100 * $placed}] \
    [expr {100 * ($core_utilization + $placed_headroom)}]]
} else {
  fail utilisation [format "%.2f %% after placement and repair, outside %.2f to %.0f %%" [expr {100 * $placed}] \
    [expr {100 * ($start - $start_tolerance)}] [expr {100 * ($core_utilization + $placed_headroom)}]]
}
if {[$core dx] < [$core dy] * 1.49 || [$core dx] > [$core dy] * 1.51} {
  fail outline "core [um [$core dx]] x [um [$core dy]] um is not 1.5:1"
} elseif {[$core dx] != round($core_width * $unit) || [$core dy] != round($core_height * $unit)} {
  fail outline "core [um [$core dx]] x [um [$core dy]] um is not the frozen $core_width x $core_height um"
} else {
  pass outline "core [um [$core dx]] x [um [$core dy]] um, the frozen outline"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  if {![regexp $source_regexp [$inst getName] -> source]} {
    fail macros "[$inst getName] belongs to no source"
    continue
  }
  set kind [expr {$master eq $coef_master && [regexp $coef_regexp [$inst getName]] ? "coef" : "delay"}]
  dict lappend macros $kind$source $inst
}
set pitch_x [expr {round($track_pitch_x * $unit)}]
set pitch_y [expr {round($track_pitch_y * $unit)}]
set grid [expr {round([$tech getManufacturingGrid])}]
foreach {group count} {coef0 2 coef1 2 delay0 1 delay1 1} {
  if {![dict exists $macros $group] || [llength [dict get $macros $group]] != $count} {
    fail macros "$group needs $count macros"
    dict set macros $group {}
  }
}
proc expect_orient {inst orient} {
  if {[$inst getOrient] ne $orient} {
    fail orientation "[$inst getName] is [$inst getOrient], not $orient"
  } else {
    pass orientation "[$inst getName] $orient"
  }
}
foreach group [dict keys $macros] {
  foreach inst [dict get $macros $group] {
    set box [$inst getBBox]
    if {[$box xMin] % $pitch_x || [$box yMin] % $pitch_y || [$box xMin] % $grid || [$box yMin] % $grid} {
      fail macros "[$inst getName] at [um [$box xMin]] [um [$box yMin]] is off the track or manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail macros "[$inst getName] is not fixed"
    }
  }
}
set north_gap 0
foreach group {coef0 coef1} orient {MX R0} {
  set row [dict get $macros $group]
  if {[llength $row] != 2} {
    continue
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  lassign $row west east
  foreach inst $row {
    expect_orient $inst $orient
  }
  if {[[$west getBBox] xMin] != [$core xMin] || [$core xMax] - [[$east getBBox] xMax] >= $pitch_x} {
    fail rows "$group is not flush with the west and east core edges"
  }
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  set middle [expr {([[$east getBBox] xMin] + [[$west getBBox] xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]
  if {$group eq "coef0"} {
    if {[[$west getBBox] yMin] != [$core yMin] || [[$east getBBox] yMin] != [$core yMin]} {
      fail rows "source 0 coefficient row is not on the south core edge"
    } else {
      pass rows "source 0 coefficient row on the south edge"
    }
  } else {
    set channel [expr {[$core yMax] - [[$west getBBox] yMax]}]
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
      fail rows "source 1 coefficient macros are not in one row"
    } elseif {$channel < $pin_channel * $unit || $channel >= $pin_channel * $unit + $pitch_y} {
      fail rows "pin channel [um $channel] um, $pin_channel um wanted"
    } else {
      pass rows "source 1 coefficient row under a [um $channel] um pin channel"
    }
    if {$gap < $north_gap_min * $unit || abs($middle) > $unit} {
      fail rows "north gap [um $gap] um, centred within [um $middle] um"
    } else {
      pass rows "north gap [um $gap] um in the middle"
    }
    set north_gap [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
    set north_bottom [[$west getBBox] yMin]
    set north_row $row
  }
  if {$group eq "coef0"} {
    set south_top [[$west getBBox] yMax]
  }
}
set delay0 [lindex [dict get $macros delay0] 0]
set delay1 [lindex [dict get $macros delay1] 0]
if {$delay0 ne "" && $delay1 ne ""} {
  expect_orient $delay0 R0
  expect_orient $delay1 MX
  set low [$delay0 getBBox]
  set high [$delay1 getBBox]
  set channel_x [expr {[$core xMin] + int(ceil($delay_macro_channel * $unit / $pitch_x)) * $pitch_x}]
  if {[$low xMin] != $channel_x || [$high xMin] != $channel_x} {
    fail rows "delay macros are not $delay_macro_channel um east of the west core edge"
  } elseif {[$high yMin] - [$low yMax] < $delay_macro_gap * $unit
            || [$high yMin] - [$low yMax] >= $delay_macro_gap * $unit + $pitch_y} {
    fail rows "delay macros are not back to back at a gap of $delay_macro_gap um"
  } elseif {[info exists south_top] && [info exists north_bottom]
            && ([$low yMin] <= $south_top || [$high yMax] >= $north_bottom)} {
    fail rows "delay macros are not in the middle band"
  } else {
    pass rows "delay macros back to back at the west end of the middle band, $delay_macro_channel um from the core edge"
  }
}

# Keep-outs: every macro with its halo, the routing channel west of the delay macros, and the pin
# channel above the north row
set halo [expr {round($macro_halo * $unit)}]
set keepouts {}
foreach group [dict keys $macros] {
  foreach inst [dict get $macros $group] {
    set box [$inst getBBox]
    set west [expr {[string match delay* $group] ? [$core xMin] : [$box xMin] - $halo}]
    lappend keepouts [list [$inst getName] [list $west [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
  }
}
if {[info exists north_row]} {
  foreach inst $north_row {
    set box [$inst getBBox]
    lappend keepouts [list "pin channel" [list [expr {[$box xMin] - $halo}] [$box yMax] \
      [expr {[$box xMax] + $halo}] [$core yMax]]]
  }
}
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      if {$intruders < 10} {
        puts "  [$inst getName] at [um [$box xMin]] [um [$box yMin]] lies in the keep-out of [lindex $keepout 0]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail keep-out "$intruders cells under a macro, in its halo, in the routing channel or in the pin channel"
} else {
  pass keep-out "no cell under a macro, in a halo of $macro_halo um, in the routing channel or in the pin channel"
}
if {$unplaced} {
  fail placement "$unplaced cells are not placed"
}

# Pin sides by port group
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set hor_layers {Metal3 Metal5}
set ver_layers {Metal2 Metal4}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[[$bterm getNet] isSpecial]} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $strap_layer} {
          fail pins "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength $bpins] == 0} {
    fail pins "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  set problem ""
  if {[matches $name $west_pins]} {
    regexp $source_regexp $name -> source
    set span [expr {$source == 0 ? [list $south_top [[$delay0 getBBox] yMin]] : [list [[$delay1 getBBox] yMax] $north_bottom]}]
    if {$edge ne "west" || $y < [lindex $span 0] || $y > [lindex $span 1] || $layer ni $hor_layers} {
      set problem "wants the west edge beside source $source's band"
    }
  } elseif {[matches $name $east_pins]} {
    if {$edge ne "east" || $y < $south_top || $y > $north_bottom || $layer ni $hor_layers} {
      set problem "wants the east edge in the middle band"
    }
  } elseif {[matches $name $north_pins]} {
    if {$edge ne "north" || $x < [lindex $north_gap 0] || $x > [lindex $north_gap 1] || $layer ni $ver_layers} {
      set problem "wants the north edge at the gap"
    }
  } else {
    set problem "is in no port group"
  }
  incr counted
  if {$problem ne ""} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "  $name on the $edge edge at [um $x] [um $y] ($layer) $problem"
    }
  }
}
if {$misplaced} {
  fail pins "$misplaced of $counted ports off their side"
} else {
  pass pins "$counted ports on their sides: sources west, math east, the rest north at the gap"
}

# Scan chains, traced from scan_in to scan_out through the scan data pins
set scan_masters [dict values $scan_twins]
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_successors $out]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
proc driver_of {net} {
  set iterm [$net getFirstOutput]
  while {$iterm ne "NULL" && [is_buffer [$iterm getInst]]} {
    set net [[[$iterm getInst] findITerm A] getNet]
    set iterm [$net getFirstOutput]
  }
  return $iterm
}
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}
proc synchroniser_stage {flop} {
  foreach pattern $::synchroniser_patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match *tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[[$source getMaster] getName] in $::scan_masters} {
    return [expr {[clock_of $source] ne [clock_of $flop]}]
  }
  return 0
}

set plain 0
set scan_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $scan_masters} {
    incr scan_total
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
    incr plain
  }
}
if {$plain} {
  fail chains "$plain flip-flops without scan"
}
set lengths {}
set domain_lengths {}
set seen 0
set chain_problems 0
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set port [$block findBTerm "$scan_in_port\[$i\]"]
  if {$port eq "NULL"} {
    fail chains "no port $scan_in_port\[$i\]"
    incr chain_problems
    continue
  }
  set net [$port getNet]
  set domains {}
  set length 0
  set last ""
  set end ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      fail chains "chain $i forks or stops after $length flops ([llength $next] successors)"
      incr chain_problems
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    if {[$next getUserFlag1]} {
      fail chains "chain $i runs into a flop already in a chain"
      incr chain_problems
      break
    }
    $next setUserFlag1
    incr length
    set last $next
    set domain [clock_of $next]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail chains "chain $i stops at [$next getName], whose Q is open"
      incr chain_problems
      break
    }
  }
  incr seen $length
  lappend lengths $length
  if {$end ne "" && $end ne "$scan_out_port\[$i\]"} {
    fail chains "chain $i ends on $end"
    incr chain_problems
  }
  if {$length == 0} {
    continue
  }
  if {[llength $domains] != 1 || [lindex $domains 0] ni $clock_ports} {
    fail chains "chain $i mixes or lacks clock domains: $domains"
    incr chain_problems
  } else {
    dict lappend domain_lengths [lindex $domains 0] $length
  }
  if {$last ne "" && [synchroniser_stage $last]} {
    fail chains "chain $i ends on a synchroniser, [$last getName]"
    incr chain_problems
  }
  puts "  chain $i: $length flops, [join $domains], ends on $end"
}
if {$seen != $scan_total} {
  fail chains "[expr {$scan_total - $seen}] of $scan_total scan flops are in no chain"
  incr chain_problems
}

# Lengths. Chains of one clock domain must be within 1 % or four flops of each other. Across
# domains the lengths follow the domain sizes, since no chain mixes them: the longest chain may be
# no longer than the best split of the chains between the domains allows.
dict for {domain list} $domain_lengths {
  set longest [tcl::mathfunc::max {*}$list]
  set shortest [tcl::mathfunc::min {*}$list]
  set allowed [expr {max($chain_tolerance_flops, int(ceil($longest * $chain_tolerance_pct / 100.0)))}]
  if {$longest - $shortest > $allowed} {
    fail chains "$domain chains of $shortest to $longest flops differ by more than $allowed"
    incr chain_problems
  }
}
if {[dict size $domain_lengths] == 2 && $chain_problems == 0} {
  lassign [dict keys $domain_lengths] first second
  set first_size [tcl::mathop::+ {*}[dict get $domain_lengths $first]]
  set second_size [tcl::mathop::+ {*}[dict get $domain_lengths $second]]
  set best $scan_total
  for {set k 1} {$k < $scan_chain_count} {incr k} {
    set worst [expr {max(int(ceil(double($first_size) / $k)), int(ceil(double($second_size) / ($scan_chain_count - $k))))}]
    set best [expr {min($best, $worst)}]
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > $best} {
    fail chains "longest chain $longest flops, $best possible with $first_size $first and $second_size $second flops"
    incr chain_problems
  }
}
if {$chain_problems == 0} {
  set summary {}
  dict for {domain list} $domain_lengths {
    lappend summary "[llength $list] of $domain at [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list]"
  }
  pass chains "[llength $lengths] chains ([join $summary {, }] flops), one clock domain each, none ending on a synchroniser, $scan_total flops in all"
}

# Spare cells
proc root_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc driven_by {net masters} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $masters}]
}

set tie_masters [lmap setting [list $spare_tie_low $spare_tie_high] {lindex [split $setting /] 0}]
set spares {}
set spare_area 0.0
set spare_types {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
    dict lappend spares $cluster $inst
    set master [$inst getMaster]
    dict incr spare_types [$master getName]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
}

# Synchronised reset of each domain: the root of most RESET_B pins that no tie cell holds
set reset_counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set net [root_net $net]
  if {[$net getBTermCount] == 0 && [$net getFirstOutput] ne "NULL" && ![driven_by $net $tie_masters]
      && ![string match *tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    dict incr reset_counts [list [clock_of $inst] [$net getName]]
  }
}
set domain_reset {}
dict for {key count} $reset_counts {
  lassign $key domain name
  if {![dict exists $domain_reset $domain] || $count > [lindex [dict get $domain_reset $domain] 1]} {
    dict set domain_reset $domain [list $name $count]
  }
}

set expected {}
dict for {name count} $spare_cells {
  dict set expected $name $count
}
foreach name $tie_masters {
  dict set expected $name 1
}
set spare_problems 0
proc spare_fail {text} {
  incr ::spare_problems
  if {$::spare_problems <= 10} {
    puts "  $text"
  }
}
set centres {}
dict for {cluster insts} $spares {
  set counts {}
  set x1 {}
  set y1 {}
  set x2 {}
  set y2 {}
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend x1 [$box xMin]
    lappend y1 [$box yMin]
    lappend x2 [$box xMax]
    lappend y2 [$box yMax]
  }
  dict for {name count} $expected {
    set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    if {$found < $count} {
      spare_fail "cluster $cluster holds $found $name, $count wanted"
    }
  }
  lappend centres [list $cluster [expr {([tcl::mathfunc::min {*}$x1] + [tcl::mathfunc::max {*}$x2]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$y1] + [tcl::mathfunc::max {*}$y2]) / 2}]]

  foreach inst $insts {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      spare_fail "$name is not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        spare_fail "$name has no net on its supply pin [[$iterm getMTerm] getName]"
      }
    }
    if {[$master getName] in $tie_masters} {
      if {![$inst isDoNotTouch]} {
        spare_fail "$name is a tie cell without dont_touch"
      }
      continue
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
      spare_fail "$name is a spare logic cell without dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {CLK SCE SCD RESET_B GATE}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![driven_by $net $tie_masters]
          || ![string match "$spare_prefix${cluster}_*" [[[$net getFirstOutput] getInst] getName]]} {
        spare_fail "$name/$pin is not tied within its cluster"
      }
    }
    if {[$inst findITerm GATE] ne "NULL"} {
      set enable [[$inst findITerm GATE] getNet]
      if {$enable eq "NULL" || ![driven_by $enable $scan_masters]
          || ![string match "$spare_prefix${cluster}_*" [[[$enable getFirstOutput] getInst] getName]]} {
        spare_fail "$name/GATE is not held by a spare flop of its cluster"
      }
    }
    if {[$inst findITerm SCE] ne "NULL"} {
      set enable [root_net [[$inst findITerm SCE] getNet]]
      if {[$enable getBTermCount] == 0 || [[lindex [$enable getBTerms] 0] getName] ne $scan_enable_port} {
        spare_fail "$name/SCE is not on $scan_enable_port"
      }
      set domain [clock_of $inst]
      if {$domain ni $clock_ports} {
        spare_fail "$name has no clock from a clock port"
      }
    }
    if {[$inst findITerm RESET_B] ne "NULL"} {
      set reset [root_net [[$inst findITerm RESET_B] getNet]]
      if {![dict exists $domain_reset $domain] || [$reset getName] ne [lindex [dict get $domain_reset $domain] 0]} {
        spare_fail "$name/RESET_B is on [$reset getName], not on the synchronised reset of $domain"
      }
      if {![$inst getUserFlag1]} {
        spare_fail "$name is in no scan chain"
      }
    }
  }
}
if {[dict size $spares] == 0} {
  fail spares "no instance named $spare_prefix*"
} elseif {$spare_problems} {
  fail spares "$spare_problems problems in [dict size $spares] clusters"
} else {
  set types {}
  foreach name [lsort [dict keys $spare_types]] {
    lappend types "[dict get $spare_types $name] [string map {sg13g2_ {}} $name]"
  }
  pass spares [format "%d clusters, %d cells, %.0f um2 (%s), every cluster complete, fixed and on its supplies, every data input tied and every gate held by a flop in its cluster, every flop on %s, its domain's synchronised reset and a chain" \
    [dict size $spares] [tcl::mathop::+ {*}[dict values $spare_types]] $spare_area [join $types {, }] $scan_enable_port]
}

# Reach of the clusters: the register farthest from its nearest cluster, Manhattan
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    lassign $centre cluster cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
    set farthest_name "[$inst getName], cluster $nearest_cluster"
  }
}
if {$centres ne {}} {
  puts "  farthest register from its nearest spare cluster: [um $farthest] um ($farthest_name)"
}

# Capture flops at the macro pins
set capture_reach 50.0
set worst_capture 0
set worst_macro ""
foreach group [dict keys $macros] {
  foreach inst [dict get $macros $group] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getITermCount] != 2} {
        continue
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
          lassign [$iterm getAvgXY] -> px py
          lassign [$load getAvgXY] -> fx fy
          set distance [expr {abs($px - $fx) + abs($py - $fy)}]
          if {$distance > $worst_capture} {
            set worst_capture $distance
            set worst_macro [$inst getName]
          }
        }
      }
    }
  }
}
if {$worst_capture > $capture_reach * $unit} {
  fail capture "a DOUT capture flop of $worst_macro lies [um $worst_capture] um from its pin, more than $capture_reach um"
} else {
  pass capture "every DOUT capture flop within [um $worst_capture] um of its macro pin (at most $capture_reach um)"
}

# Routing layers
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    fail layers "no layer $name"
    return 0
  }
  return [$layer getRoutingLevel]
}
set top_level [routing_level $strap_layer]
if {[routing_level $signal_max_layer] > $top_level} {
  fail layers "signals may reach $signal_max_layer, above $strap_layer"
}
if {$clock_trunk_layers ne {Metal4 Metal5} || $clock_trunk_width_factor != 2 || $clock_trunk_spacing_factor != 2} {
  fail layers "clock trunk rule is $clock_trunk_layers at $clock_trunk_width_factor x width and $clock_trunk_spacing_factor x spacing"
}
set forbidden 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $forbidden_layers} {
        incr forbidden
      }
    }
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    fail layers "signal net [$net getName] is routed before routing"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $forbidden_layers
          || [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr forbidden
      }
    }
  }
}
if {$forbidden} {
  fail layers "$forbidden shapes on [join $forbidden_layers] or above $strap_layer"
} else {
  pass layers "signals $signal_min_layer to $signal_max_layer, supplies up to $strap_layer, clock trunks on [join $clock_trunk_layers /] at double width and spacing, nothing on [join $forbidden_layers]"
}

if {$failures} {
  puts "check_floorplan: $failures failures in $placed_file"
  exit 1
}
puts "check_floorplan: all targets met in $placed_file"
