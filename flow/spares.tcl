# Spare cell clusters, fixed on row sites before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set halo [dbu $macro_halo]

# Row levels: the free spans at each row height, which macros.tcl has cut at the keep-outs
set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set level_ys [lsort -integer [dict keys $levels]]

proc reserve {y x1 x2} {
  dict lappend ::occupied $y [list $x1 $x2]
}

# Cells of one cluster and the tie cells for their data inputs
# Clock, scan and reset pins join the design's nets, the gate's enable comes from a spare flop, and
# an antenna diode stays open.
set connected_pins {CLK SCE SCD RESET_B GATE}
set members {}
set tied {low 0 high 0}
dict for {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for the spare cells"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members $master
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni $connected_pins} {
        dict incr tied [expr {$name in $spare_tie_high_masters ? "high" : "low"}]
      }
    }
  }
}
set tie_cells {}
set tie_masters {}
foreach level {low high} setting [list $spare_tie_low $spare_tie_high] {
  lassign [split $setting /] name pin
  set master [$db findMaster $name]
  set count [expr {([dict get $tied $level] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  dict set tie_cells $level [list $master $pin $count]
  lappend tie_masters $master
  for {set i 0} {$i < $count} {incr i} {
    lappend members $master
  }
}

# Rows of a cluster, widest cells first into the shortest row
set row_cells [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0]
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members] {
  set shortest 0
  for {set r 1} {$r < $spare_rows} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
      set shortest $r
    }
  }
  lset row_cells $shortest [concat [lindex $row_cells $shortest] $master]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$spare_rows * $row_height}]

# Capture rows
# The rows next to each macro's output pins are kept free for every cluster, since the capture flops
# are moved there after global placement.
set occupied {}
set anchors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] -> x pin_y
      lappend pins_x $x
    }
  }
  if {$pins_x eq {}} {
    continue
  }
  set reach [expr {$spare_capture_rows * $row_height}]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set low [expr {[$box yMax] + $halo}]
    set high [expr {$low + $reach}]
    set target_y [expr {$high + $cluster_height / 2}]
  } else {
    set high [expr {[$box yMin] - $halo}]
    set low [expr {$high - $reach}]
    set target_y [expr {$low - $cluster_height / 2}]
  }
  foreach level $level_ys {
    if {$level + $row_height > $low && $level < $high} {
      reserve $level [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
    }
  }
  set target_x [expr {round([tcl::mathop::+ {*}$pins_x] / double([llength $pins_x]))}]
  dict lappend anchors macro_outputs [list $target_x $target_y [$inst getName]]
}

# East output column, at the mean height of the math pins
set pins_y {}
foreach bterm [$block getBTerms] {
  foreach pattern $east_pins {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pins_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
}
if {$pins_y eq {}} {
  error "no east pins for the spare cluster of the output column"
}
dict lappend anchors east_column [list [expr {[$core xMax] - $cluster_width / 2}] \
  [expr {round([tcl::mathop::+ {*}$pins_y] / double([llength $pins_y]))}] "east pins"]

# Under the north gap, between the north coefficient macros
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $coef_master && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
    lappend north $inst
  }
}
if {[llength $north] != 2} {
  error "the north row holds [llength $north] coefficient macros, not 2"
}
lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north] west east
dict lappend anchors north_gap [list [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}] \
  [expr {[[$west getBBox] yMin] - $halo - $cluster_height / 2}] "north gap"]

# Grid over the core
set pitch [dbu $spare_pitch]
set columns [expr {max(1, round([$core dx] / double($pitch)))}]
set lines [expr {max(1, round([$core dy] / double($pitch)))}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $lines)}]
    foreach level $level_ys {
      if {$y < $level || $y >= $level + $row_height} {
        continue
      }
      foreach span [dict get $levels $level] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          dict lappend anchors grid [list $x $y "grid $i,$j"]
        }
      }
    }
  }
}

# Nets of each clock domain: the clock port, and the synchronised reset on the RESET_B pins of that
# domain's flops
set reset_counts {}
foreach flop [scan_flops] {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict incr reset_counts [list [clock_domain $flop] [$net getName]]
}
set domain_nets {}
foreach domain [lsort -unique [dict values $spare_places]] {
  set best ""
  set most 0
  dict for {key count} $reset_counts {
    lassign $key flop_domain name
    if {$flop_domain eq $domain && $count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "no synchronised reset among the flops of $domain"
  }
  set reset [$block findNet $best]

  # The reset must come from the synchroniser's test_mode bypass within two cells.
  set cone {}
  set driver [[$reset getFirstOutput] getInst]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend cone $net
      set inner_driver [$net getFirstOutput]
      if {$inner_driver ne "NULL" && ![[[$inner_driver getInst] getMaster] isSequential]} {
        foreach inner [[$inner_driver getInst] getITerms] {
          if {[$inner isInputSignal] && [$inner getNet] ne "NULL"} {
            lappend cone [$inner getNet]
          }
        }
      }
    }
  }
  set ports {}
  foreach net $cone {
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  set ports [lsort -unique $ports]
  if {$test_mode_port ni $ports || [llength $ports] < 2} {
    error "reset $best of $domain is not the test_mode bypass of a reset pin (ports $ports)"
  }
  puts [format "spare cells: %s reset %s from %s (%s) on %s, %d flops" $domain $best [$driver getName] \
    [[$driver getMaster] getName] [join $ports {, }] $most]
  dict set domain_nets $domain [list [port_net $domain] $reset]
}
set scan_enable [port_net $scan_enable_port]

# Nearest free place for a cluster: rows of one height sequence, each with a span holding the
# cluster width, clear of capture rows and other clusters
proc find_place {target_x target_y} {
  set search [dbu 150]
  set step [expr {10 * $::site_width}]
  set origin [$::core xMin]
  set candidates {}
  for {set index 0} {$index < [llength $::level_ys]} {incr index} {
    set y [lindex $::level_ys $index]
    set dy [expr {$y + $::cluster_height / 2 - $target_y}]
    if {abs($dy) > $search} {
      continue
    }
    for {set dx [expr {-$search}]} {$dx <= $search} {incr dx $step} {
      set x [expr {$origin + (($target_x - $::cluster_width / 2 + $dx - $origin) / $::site_width) * $::site_width}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $index $x]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate -> index x
    set right [expr {$x + $::cluster_width}]
    set rows {}
    for {set r 0} {$r < $::spare_rows} {incr r} {
      set y [lindex $::level_ys [expr {$index + $r}]]
      if {$y eq "" || $y != [lindex $::level_ys $index] + $r * $::row_height} {
        break
      }
      set orient ""
      foreach span [dict get $::levels $y] {
        if {[lindex $span 0] <= $x && [lindex $span 1] >= $right} {
          set orient [lindex $span 2]
        }
      }
      if {$orient eq ""} {
        break
      }
      if {[dict exists $::occupied $y]} {
        foreach span [dict get $::occupied $y] {
          if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
            set orient ""
          }
        }
      }
      if {$orient eq ""} {
        break
      }
      lappend rows [list $y $orient]
    }
    if {[llength $rows] == $::spare_rows} {
      return [list $x $rows]
    }
  }
  return {}
}

proc short_name {master} {
  regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] {}] {} name
  return $name
}

proc create_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# Clusters
set clusters {}
set count 0
dict for {place domain} $spare_places {
  if {![dict exists $anchors $place]} {
    error "no place of kind $place for spare cells"
  }
  foreach anchor [dict get $anchors $place] {
    lassign $anchor target_x target_y label
    set crowded 0
    foreach cluster $clusters {
      lassign $cluster -> x y
      if {hypot($x - $target_x, $y - $target_y) <= $pitch / 2} {
        set crowded 1
      }
    }
    if {$place eq "grid" && $crowded} {
      continue
    }
    set found [find_place $target_x $target_y]
    if {$found eq {}} {
      error "no free rows for the spare cluster at $label"
    }
    lassign $found left rows
    set prefix [format "%s%02d_" $spare_prefix $count]

    # Cells, left to right in their rows
    set made {}
    foreach row_list $row_cells {y orient} [join $rows] {
      set x $left
      foreach master $row_list {
        set kind [short_name $master]
        set index [llength [lsearch -all -index 0 $made $kind]]
        set inst [odb::dbInst_create $block $master $prefix${kind}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend made [list $kind $inst]
        set x [expr {$x + [$master getWidth]}]
      }
      reserve $y $left [expr {$left + $cluster_width}]
    }

    # Clock, scan and reset
    # The gate is held closed by the first spare flop, whose D is tied low and which the reset
    # clears. Tied low directly, the enable makes the timer take the gate's output for a constant
    # in every mode, shift mode included, and the chain paths out of its flops go unconstrained.
    lassign [dict get $domain_nets $domain] clock reset
    set gate_clock [create_net ${prefix}gclk]
    set gate_enable [create_net ${prefix}gate_enable]
    set holder ""
    foreach entry $made {
      lassign $entry kind inst
      if {[$inst findITerm GCLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm GATE] connect $gate_enable
        [$inst findITerm GCLK] connect $gate_clock
      } elseif {[$inst findITerm RESET_B] ne "NULL"} {
        [$inst findITerm CLK] connect $gate_clock
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm RESET_B] connect $reset
        if {$holder eq ""} {
          set holder $inst
          [$inst findITerm Q] connect $gate_enable
        }
      }
    }

    # Ties, each serving a run of inputs of its level in row order
    foreach level {low high} {
      lassign [dict get $tie_cells $level] tie_master tie_pin tie_count
      if {$tie_count == 0} {
        continue
      }
      set pins {}
      set ties {}
      foreach entry $made {
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        if {$master eq $tie_master} {
          lappend ties $inst
        }
        if {$master in $tie_masters || [$master getType] eq "CORE_ANTENNACELL"
            || ([$master getName] in $spare_tie_high_masters) != ($level eq "high")} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni $connected_pins} {
            lappend pins $iterm
          }
        }
      }
      set share [expr {([llength $pins] + $tie_count - 1) / $tie_count}]
      for {set i 0} {$i < $tie_count} {incr i} {
        set net [create_net ${prefix}tie_${level}_$i]
        [[lindex $ties $i] findITerm $tie_pin] connect $net
        foreach iterm [lrange $pins [expr {$i * $share}] [expr {($i + 1) * $share - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
      }
    }

    # Tie cells and combinational spares keep their nets from creation; flops and gates stay free
    # for the tree stage, whose builder stops at a dont_touch flop.
    foreach entry $made {
      set inst [lindex $entry 1]
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }

    set center_x [expr {$left + $cluster_width / 2}]
    set center_y [expr {[lindex $rows 0 0] + $cluster_height / 2}]
    lappend clusters [list $count $center_x $center_y $place $domain $label]
    puts [format "spare cluster %02d: %-13s %-8s %-24s at %.2f %.2f" $count $place $domain $label \
      [microns $center_x] [microns $center_y]]
    incr count
  }
}

# Totals
set area 0.0
set cells 0
foreach member $members {
  set area [expr {$area + [microns [$member getWidth]] * [microns [$member getHeight]]}]
  incr cells
}
puts [format "spare cells: %d clusters of %d cells and %.1f um2, %d cells and %.0f um2 in all" $count $cells \
  $area [expr {$count * $cells}] [expr {$count * $area}]]
