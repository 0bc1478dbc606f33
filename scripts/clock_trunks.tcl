# Clock trunk rule on the routed database: openroad -no_init -exit scripts/clock_trunks.tcl

source flow/config.tcl
source flow/layout.tcl

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$out_dir/6_final.odb"}]
set report [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "$report_dir/clock_trunks.rpt"}]
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]

# A trunk wire may leave Metal4 and Metal5 only for the via stack and landing pad at each of its
# own pins: at most 3 um of lower wire at any one pin, none of it more than 1 um beyond the pin.
set pin_access_reach 1.0
set pin_lower_bound 3.0

if {!$self_test} {
  file delete $report
}
if {![file readable $database]} {
  puts "ERROR missing database $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::unit}]
}

# Tree cells and sinks
# Buffers, inverters and clock gates carry the tree on. The tree builder's dummy loads are
# inverters without an output net, and antenna diodes hang on any net, so both are ignored.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sink
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return ignored
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $name]} {
    return [expr {[output_net $inst] eq "NULL" ? "ignored" : "tree"}]
  }
  if {[$master isSequential]} {
    return sink
  }
  return other
}

# Clock nets from each port, as {net clock kind}. A net is part of the trunk when any of its loads
# carries the tree on, and a leaf when it feeds only register and macro clock pins.
proc clock_nets {} {
  set found {}
  foreach port $::clock_ports {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "ERROR no clock port $port"
      exit 2
    }
    set pending [list [$bterm getNet]]
    while {$pending ne {}} {
      set pending [lassign $pending net]
      set kind leaf
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [load_kind $inst] {
          tree {
            set kind trunk
            lappend pending [output_net $inst]
          }
          other {
            lappend ::unexpected "[$net getName] feeds [$inst getName] ([[$inst getMaster] getName])"
          }
        }
      }
      lappend found [list $net $port $kind]
    }
  }
  return $found
}

# Wire segments of a net as {layer width_um length_um rule box}; vias are left out.
proc segments {net} {
  set found {}
  foreach piece [wire_pieces $net] {
    lassign $piece kind layer x1 y1 x2 y2 rule
    if {$kind ne "wire"} {
      continue
    }
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set length [expr {max($x2 - $x1, $y2 - $y1) - $width}]
    lappend found [list [$layer getName] [um $width] [um $length] $rule_name [list $x1 $y1 $x2 $y2]]
  }
  return $found
}

# Pins of a net as {name box}
proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $pins
}

# Nearest pin of a wire and how far the wire reaches beyond it: {name um}
proc reach {box pins} {
  lassign $box x1 y1 x2 y2
  set best ""
  set nearest ""
  foreach pin $pins {
    lassign $pin name pin_box
    lassign $pin_box px1 py1 px2 py2
    set beyond [expr {max(0, $px1 - $x1, $x2 - $px2, $py1 - $y1, $y2 - $py2)}]
    if {$best eq "" || $beyond < $best} {
      set best $beyond
      set nearest $name
    }
  }
  return [list $nearest [expr {$best eq "" ? 1e9 : [um $best]}]]
}

# Trunk rule of the kit's layers
set wanted_width {}
set wanted_spacing {}
foreach name $clock_trunk_layers {
  set layer [$tech findLayer $name]
  dict set wanted_width $name [expr {$clock_trunk_width_factor * [um [$layer getWidth]]}]
  dict set wanted_spacing $name [expr {$clock_trunk_spacing_factor * [um [$layer getSpacing]]}]
}

proc rule_problems {rule} {
  if {$rule eq "NULL"} {
    return [list "no non-default rule"]
  }
  set problems {}
  foreach name $::clock_trunk_layers {
    set layer_rule [$rule getLayerRule [$::tech findLayer $name]]
    if {$layer_rule eq "NULL"} {
      lappend problems "rule [$rule getName] has no $name entry"
      continue
    }
    set width [um [$layer_rule getWidth]]
    set spacing [um [$layer_rule getSpacing]]
    if {$width < [dict get $::wanted_width $name] - 1e-6} {
      lappend problems [format "rule %s gives %s %.2f um wide, not %.2f" [$rule getName] $name $width \
        [dict get $::wanted_width $name]]
    }
    if {$spacing < [dict get $::wanted_spacing $name] - 1e-6} {
      lappend problems [format "rule %s gives %s %.2f um spacing, not %.2f" [$rule getName] $name $spacing \
        [dict get $::wanted_spacing $name]]
    }
  }
  return $problems
}

# Problems of one trunk net, one line each
proc net_problems {net} {
  set problems [rule_problems [$net getNonDefaultRule]]
  set pieces [segments $net]
  if {$pieces eq {}} {
    lappend problems "not routed"
    return $problems
  }
  set pins [pin_boxes $net]
  set lower {}
  set rule_name [expr {[$net getNonDefaultRule] eq "NULL" ? "" : [[$net getNonDefaultRule] getName]}]
  foreach piece $pieces {
    lassign $piece layer width length path_rule box
    set at [format "(%.2f, %.2f)" [um [lindex $box 0]] [um [lindex $box 1]]]
    if {$layer in $::clock_trunk_layers} {
      if {$width < [dict get $::wanted_width $layer] - 1e-6} {
        lappend problems [format "%s %.2f um long at %s is %.2f um wide, not %.2f" $layer $length $at $width \
          [dict get $::wanted_width $layer]]
      } elseif {$rule_name ne "" && $path_rule ne $rule_name} {
        lappend problems [format "%s %.2f um long at %s is routed with the %s rule" $layer $length $at $path_rule]
      }
    } else {
      lassign [reach $box $pins] pin beyond
      if {$beyond > $::pin_access_reach + 1e-6} {
        lappend problems [format "%s %.2f um long at %s reaches %.2f um beyond the nearest pin" $layer $length \
          $at $beyond]
      } else {
        if {![dict exists $lower $pin]} {
          dict set lower $pin 0.0
        }
        dict set lower $pin [expr {[dict get $lower $pin] + $length}]
      }
    }
  }

  # Lower wire at each pin against the bound, and the worst pin of the design
  dict for {pin length} $lower {
    if {$length > $::pin_lower_bound + 1e-6} {
      lappend problems [format "%.2f um of lower-layer wire at pin %s, over the bound of %.1f um" $length $pin \
        $::pin_lower_bound]
    }
    if {$length > [lindex $::worst_pin 1]} {
      set ::worst_pin [list "$pin ([$net getName])" $length]
    }
  }
  return $problems
}

# Wire of one net by layer and width: {layer {width length}}
proc wire_table {net} {
  set table {}
  foreach piece [segments $net] {
    lassign $piece layer width length
    dict set table $layer [format %.2f $width] [expr {
      [dict exists $table $layer [format %.2f $width]] ? [dict get $table $layer [format %.2f $width]] + $length : $length}]
  }
  return $table
}

proc format_table {table} {
  set words {}
  foreach layer [lsort [dict keys $table]] {
    dict for {width length} [dict get $table $layer] {
      lappend words [format "%s %.1f um at %s" $layer $length $width]
    }
  }
  return [join $words ", "]
}

# Shapes on the trunk layers
# Each shape is {layer x1 y1 x2 y2 kind} in database units, the kind being wire, pad, patch, a supply
# wire's shape type, pin, port or obstruction.
proc trunk_layer_shapes {shapes {kind ""}} {
  set found {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 shape_kind
    if {[$layer getName] in $::clock_trunk_layers} {
      lappend found [list [$layer getName] $x1 $y1 $x2 $y2 [expr {$kind eq "" ? $shape_kind : $kind}]]
    }
  }
  return $found
}

# Wires, via pads and patches of a net. A patch that cannot be read stops the check.
proc wire_shapes {net} {
  if {[catch {net_shapes $net} shapes]} {
    puts "ERROR $shapes"
    exit 2
  }
  return [trunk_layer_shapes $shapes]
}

proc supply_shapes {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend found {*}[trunk_layer_shapes [via_shapes $via {*}[$box getViaXY]] pad]
      } elseif {[[$box getTechLayer] getName] in $::clock_trunk_layers} {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [string tolower [$box getWireShapeType]]]
      }
    }
  }
  return $found
}

# A master's box in the block
proc place_box {transform x1 y1 x2 y2} {
  lassign [$transform getOffset] dx dy
  switch [$transform getOrient] {
    R0 { set corners [list $x1 $y1 $x2 $y2] }
    R90 { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
    R180 { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
    R270 { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
    MX { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
    MY { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
    MXR90 { set corners [list $y1 $x1 $y2 $x2] }
    MYR90 { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]] }
  }
  lassign $corners a b c d
  return [list [expr {min($a, $c) + $dx}] [expr {min($b, $d) + $dy}] [expr {max($a, $c) + $dx}] \
    [expr {max($b, $d) + $dy}]]
}

# Every shape of the trunk layers by owner, as a list of {owner shapes}. The owner is a net's name,
# or names the pin or instance when there is no net.
proc layer_shapes {} {
  set owners {}
  foreach net [$::block getNets] {
    lappend owners [list [$net getName] [concat [supply_shapes $net] [wire_shapes $net]]]
  }
  foreach bterm [$::block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $::clock_trunk_layers} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] port]
        }
      }
    }
    lappend owners [list [expr {[$bterm getNet] eq "NULL" ? "port [$bterm getName]" : [[$bterm getNet] getName]}] $shapes]
  }

  # Masters with pins or obstructions on the trunk layers
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set boxes {}
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $::clock_trunk_layers} {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set pins 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $::clock_trunk_layers} {
              set pins 1
            }
          }
        }
      }
      if {$boxes ne {} || $pins} {
        dict set masters [$master getName] $boxes
      }
    }
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} {
      continue
    }
    set transform [$inst getTransform]
    set shapes [lmap box [dict get $masters $master] {
      list [lindex $box 0] {*}[place_box $transform {*}[lrange $box 1 end]] obstruction
    }]
    lappend owners [list "obstruction of [$inst getName]" $shapes]
    foreach iterm [$inst getITerms] {
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] in $::clock_trunk_layers} {
          lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin]
        }
      }
      set net [$iterm getNet]
      lappend owners [list [expr {$net eq "NULL" ? "pin [$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}] \
        $shapes]
    }
  }
  return $owners
}

# Gap between two boxes: {distance x y}, with the middle of the gap, or of the overlap, as location
proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  set x [expr {$bx1 >= $ax2 ? ($ax2 + $bx1) / 2.0 : $ax1 >= $bx2 ? ($bx2 + $ax1) / 2.0 : (max($ax1, $bx1) + min($ax2, $bx2)) / 2.0}]
  set y [expr {$by1 >= $ay2 ? ($ay2 + $by1) / 2.0 : $ay1 >= $by2 ? ($by2 + $ay1) / 2.0 : (max($ay1, $by1) + min($ay2, $by2)) / 2.0}]
  return [list [expr {hypot($dx, $dy)}] $x $y]
}

# Spacing of the trunk shapes
# Trunk shapes go into bins grown by the search reach, and every shape of the layers is held against
# the trunk shapes of its bins. A pair of trunk nets is measured once. Sets ::trunk_shapes (net and
# shape), ::nearest (closest other shape by layer and kind of trunk shape) and ::spacing_misses
# (pairs under the rule's spacing), and returns the number of shapes measured.
proc measure_spacing {owners trunk_names} {
  set bin [expr {20 * $::unit}]
  set reach [expr {2 * [tcl::mathfunc::max 0 {*}[dict values $::rule_spacing]]}]
  set ::trunk_shapes {}
  set bins {}
  foreach entry $owners {
    lassign $entry name shapes
    if {![dict exists $trunk_names $name]} {
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set index [llength $::trunk_shapes]
      lappend ::trunk_shapes [list $name $shape]
      for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
          dict lappend bins [list $layer $bx $by] $index
        }
      }
    }
  }

  set ::nearest {}
  set ::spacing_misses {}
  set measured 0
  foreach entry $owners {
    lassign $entry name shapes
    set trunk [dict exists $trunk_names $name]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2 kind
      incr measured
      set candidates {}
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          if {[dict exists $bins [list $layer $bx $by]]} {
            lappend candidates {*}[dict get $bins [list $layer $bx $by]]
          }
        }
      }
      foreach index [lsort -integer -unique $candidates] {
        lassign [lindex $::trunk_shapes $index] trunk_name trunk_shape
        if {$trunk_name eq $name || ($trunk && [string compare $name $trunk_name] < 0)} {
          continue
        }
        lassign [gap [lrange $trunk_shape 1 4] [list $x1 $y1 $x2 $y2]] distance x y
        if {$distance > $reach} {
          continue
        }
        set key [list $layer [lindex $trunk_shape 5]]
        if {![dict exists $::nearest $key] || $distance < [lindex [dict get $::nearest $key] 0]} {
          dict set ::nearest $key [list $distance $trunk_name $name $kind $x $y]
        }
        if {$distance < [dict get $::rule_spacing $layer]} {
          set pair [list $index $name]
          if {![dict exists $::spacing_misses $pair] || $distance < [lindex [dict get $::spacing_misses $pair] 0]} {
            dict set ::spacing_misses $pair [list $distance $kind $x $y]
          }
        }
      }
    }
  }
  return $measured
}

# Misses grouped into sites: pairs of one trunk net, other owner and layer whose trunk shapes touch
# are one site. Each site is {trunk_net layer trunk_kinds other other_kind distance x y}, worst first.
proc spacing_sites {} {
  set groups {}
  dict for {pair miss} $::spacing_misses {
    lassign $pair index other
    lassign [lindex $::trunk_shapes $index] trunk_name shape
    dict lappend groups [list $trunk_name [lindex $shape 0] $other] [list $index {*}$miss]
  }
  set sites {}
  dict for {key members} $groups {
    lassign $key trunk_name layer other
    set clusters {}
    foreach member $members {
      set box [lrange [lindex $::trunk_shapes [lindex $member 0] 1] 1 4]
      set joined [list $member]
      set kept {}
      foreach cluster $clusters {
        set touching 0
        foreach earlier $cluster {
          if {[lindex [gap $box [lrange [lindex $::trunk_shapes [lindex $earlier 0] 1] 1 4]] 0] == 0} {
            set touching 1
            break
          }
        }
        if {$touching} {
          lappend joined {*}$cluster
        } else {
          lappend kept $cluster
        }
      }
      set clusters [linsert $kept end $joined]
    }
    foreach cluster $clusters {
      set worst [lindex [lsort -real -index 1 $cluster] 0]
      lassign $worst index distance other_kind x y
      set kinds [lsort -unique [lmap member $cluster {lindex $::trunk_shapes [lindex $member 0] 1 5}]]
      lappend sites [list $trunk_name $layer [join $kinds " and "] $other $other_kind $distance $x $y]
    }
  }
  return [lsort -real -index 5 $sites]
}

proc site_text {site} {
  lassign $site trunk_name layer kinds other other_kind distance x y
  return [format "%s %s %.3f um from %s (%s) at (%.2f, %.2f), under %.2f" $layer $kinds [um $distance] $other \
    $other_kind [um $x] [um $y] [um [dict get $::rule_spacing $layer]]]
}

# Self-test: in a copy, one trunk net loses its rule, one gets a 20 um Metal3 run, one a Metal4 run
# of default width and one too much Metal2 at a pin, a signal wire runs 0.30 um beside a Metal4 trunk
# wire and a ground stripe crosses a Metal5 one, and the check must report each of these. A copy
# without clock wires and a missing file must stop it.
proc run_check {database report} {
  set status [catch {exec env SELF_TEST=0 LAYOUT_DB=$database TRUNK_REPORT=$report \
    openroad -no_init -exit scripts/clock_trunks.tcl 2>@1} output options]
  set code 0
  if {$status} {
    set code [expr {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
  }
  return [list $code $output]
}

# Whether the report lists a problem with this text under the net
proc reported {report name text} {
  if {![file readable $report]} {
    return 0
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set under 0
  foreach line $lines {
    if {[string first "FAIL $name (" $line] == 0} {
      set under 1
    } elseif {![string match "  *" $line]} {
      set under 0
    } elseif {$under && [string first $text $line] >= 0} {
      return 1
    }
  }
  return 0
}

if {$self_test} {
  set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "$out_dir/clock-trunks-bad"}]
  file delete -force $scratch
  file mkdir $scratch
  set failures 0

  # The net that loses its rule is one with register clock pins beside its tree cells, if any.
  set candidates {}
  foreach entry [clock_nets] {
    lassign $entry net clock kind
    if {$kind ne "trunk" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set mixed 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [load_kind [$iterm getInst]] eq "sink"} {
        set mixed 1
      }
    }
    if {$mixed} {
      set candidates [linsert $candidates 0 $net]
    } else {
      lappend candidates $net
    }
  }
  if {[llength $candidates] < 6} {
    puts "ERROR self-test: fewer than six routed trunk nets with a rule in $database to break"
    exit 2
  }
  lassign $candidates stripped lowered narrowed crowded
  $stripped setNonDefaultRule NULL
  foreach {net layer} [list $lowered Metal3 $narrowed [lindex $clock_trunk_layers 0]] {
    set x [tcl::mathfunc::min {*}[lmap piece [segments $net] {lindex $piece 4 0}]]
    set y [tcl::mathfunc::min {*}[lmap piece [segments $net] {lindex $piece 4 1}]]
    set x [expr {$x - 30 * $unit}]
    set y [expr {$y - 30 * $unit}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      $encoder addPoint [expr {$x + 20 * $unit}] $y
    } else {
      $encoder addPoint $x [expr {$y + 20 * $unit}]
    }
    $encoder end
  }

  # Four Metal2 runs across one pin, each within the reach but together over the bound
  set iterm [lindex [$crowded getITerms] end]
  set crowded_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$crowded getWire]
  foreach step {1 2 3 4} {
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $x [expr {[$box yMin] - round(0.4 * $unit)}]
    $encoder addPoint $x [expr {[$box yMax] + round(0.4 * $unit)}]
  }
  $encoder end

  # Planted neighbours
  # The signal wire runs along the longest Metal4 piece of one trunk net, at least 12 um long, and the
  # ground stripe, 1 um square, sits on the middle of the longest Metal5 piece of another.
  set clock_names [lmap entry [clock_nets] {[lindex $entry 0] getName}]
  set neighbour NULL
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getName] ni $clock_names} {
      set neighbour $net
      break
    }
  }
  set planted {}
  foreach net [lrange $candidates 4 end] {
    foreach {layer shortest} [list [lindex $clock_trunk_layers 0] 12 [lindex $clock_trunk_layers 1] 4] {
      if {[dict exists $planted $layer]} {
        continue
      }
      set pieces [lsort -real -decreasing -index 2 [lsearch -all -inline -index 0 [segments $net] $layer]]
      if {$pieces ne {} && [lindex $pieces 0 2] >= $shortest} {
        dict set planted $layer [list $net [lindex $pieces 0 4]]
        break
      }
    }
  }
  if {$neighbour eq "NULL" || [dict size $planted] < 2} {
    puts "ERROR self-test: no routed signal net, or no trunk nets with long enough Metal4 and Metal5 pieces, in $database"
    exit 2
  }
  lassign [dict get $planted [lindex $clock_trunk_layers 0]] spaced box
  lassign $box x1 y1 x2 y2
  set layer [$tech findLayer [lindex $clock_trunk_layers 0]]
  set offset [expr {round(0.30 * $unit) + [$layer getWidth] / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$neighbour getWire]
  $encoder newPath $layer ROUTED
  if {$y2 - $y1 > $x2 - $x1} {
    $encoder addPoint [expr {$x2 + $offset}] [expr {$y1 + $unit}]
    $encoder addPoint [expr {$x2 + $offset}] [expr {$y1 + 11 * $unit}]
  } else {
    $encoder addPoint [expr {$x1 + $unit}] [expr {$y2 + $offset}]
    $encoder addPoint [expr {$x1 + 11 * $unit}] [expr {$y2 + $offset}]
  }
  $encoder end
  lassign [dict get $planted [lindex $clock_trunk_layers 1]] shorted box
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  odb::dbSBox_create [lindex [[$block findNet $ground_net] getSWires] 0] [$tech findLayer [lindex $clock_trunk_layers 1]] \
    [expr {$x - $unit / 2}] [expr {$y - $unit / 2}] [expr {$x + $unit / 2}] [expr {$y + $unit / 2}] STRIPE
  write_db $scratch/broken.odb
  foreach entry [clock_nets] {
    lassign $entry net clock kind
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $scratch/unrouted.odb

  lassign [run_check $scratch/broken.odb $scratch/broken.rpt] code output
  set expected [list [$stripped getName] "no non-default rule" [$lowered getName] "Metal3 20.00 um long" \
    [$narrowed getName] "[lindex $clock_trunk_layers 0] 20.00 um long" \
    [$crowded getName] "lower-layer wire at pin $crowded_pin" \
    [$spaced getName] "0.300 um from [$neighbour getName] (wire)" [$shorted getName] "0.000 um from $ground_net (stripe)"]
  if {$code != 1} {
    puts "FAIL self-test: the check ended with $code on $scratch/broken.odb, not 1"
    incr failures
  }
  foreach {name text} $expected {
    if {[reported $scratch/broken.rpt $name $text]} {
      puts "PASS self-test: $name reported ($text)"
    } else {
      puts "FAIL self-test: no '$text' reported on $name"
      incr failures
    }
  }
  set text ""
  if {[file readable $scratch/broken.rpt]} {
    set file [open $scratch/broken.rpt]
    set text [read $file]
    close $file
  }
  if {[regexp -line {^Worst spacing: 0\.000 um} $text]} {
    puts "PASS self-test: the overlap is the worst spacing"
  } else {
    puts "FAIL self-test: the overlap is not the worst spacing"
    incr failures
  }
  lassign [run_check $scratch/unrouted.odb $scratch/unrouted.rpt] code output
  if {$code != 2 || ![string match "*no routed clock wires*" $output]} {
    puts "FAIL self-test: a database without clock wires ended with $code"
    incr failures
  } else {
    puts "PASS self-test: a database without clock wires stops the check"
  }
  lassign [run_check $scratch/missing.odb $scratch/missing.rpt] code output
  if {$code != 2} {
    puts "FAIL self-test: a missing database ended with $code"
    incr failures
  } else {
    puts "PASS self-test: a missing database stops the check"
  }
  if {$failures} {
    puts "clock_trunks self-test: $failures failures"
    exit 1
  }
  puts "clock_trunks self-test: the check rejected every broken copy"
  exit 0
}

# Check
set unexpected {}
set nets [clock_nets]
set routed 0
foreach entry $nets {
  lassign $entry net clock kind
  if {$kind eq "trunk" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "ERROR no routed clock wires in $database"
  exit 2
}

# Rule spacing by layer, from the rules that the trunk nets carry
set rule_spacing {}
set trunk_names {}
foreach entry $nets {
  lassign $entry net clock kind
  if {$kind ne "trunk"} {
    continue
  }
  dict set trunk_names [$net getName] 1
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach name $clock_trunk_layers {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
      dict set rule_spacing $name [expr {max([$layer_rule getSpacing],
        [dict exists $rule_spacing $name] ? [dict get $rule_spacing $name] : 0)}]
    }
  }
}
foreach name $clock_trunk_layers {
  if {![dict exists $rule_spacing $name]} {
    puts "ERROR no trunk net carries a rule with a spacing on $name, so the spacing cannot be measured"
    exit 2
  }
}

# Spacing to other nets
set spacing_start [clock seconds]
set measured [measure_spacing [layer_shapes] $trunk_names]
set sites [spacing_sites]
set spacing_problems {}
foreach site $sites {
  dict lappend spacing_problems [lindex $site 0] [site_text $site]
}
set spacing_time [expr {[clock seconds] - $spacing_start}]

file mkdir [file dirname $report]
set file [open $report w]
puts $file "Clock trunks of $design in $database"
puts $file [format "Trunk nets keep to %s at %s um wide, with a rule of %g x spacing, and leave them\nonly within %.1f um of their own pins, with at most %.1f um of lower-layer wire at any one pin.\nLeaf nets, which feed only register and macro clock pins, are free." \
  [join $clock_trunk_layers " and "] [join [lmap width [dict values $wanted_width] {format %.2f $width}] " and "] \
  $clock_trunk_spacing_factor $pin_access_reach $pin_lower_bound]
puts $file [format "Every trunk shape on %s, wires, via pads and patches alike, keeps the rule's spacing of\n%s um from every shape of another net, measured edge to edge." \
  [join $clock_trunk_layers " and "] [join [lmap name $clock_trunk_layers {format %.2f [um [dict get $rule_spacing $name]]}] " and "]]
puts $file ""
set worst_pin [list none 0.0]

set totals {}
set leaf_totals {}
set trunks 0
set leaves 0
set failed_nets 0
set violations 0
foreach entry $nets {
  lassign $entry net clock kind
  set table [wire_table $net]
  if {$kind eq "leaf"} {
    incr leaves
    dict for {layer widths} $table {
      set length [tcl::mathop::+ {*}[dict values $widths]]
      dict set leaf_totals $layer [expr {[dict exists $leaf_totals $layer] ? [dict get $leaf_totals $layer] + $length : $length}]
    }
    continue
  }
  incr trunks
  set rule [$net getNonDefaultRule]
  set problems [net_problems $net]
  if {[dict exists $spacing_problems [$net getName]]} {
    lappend problems {*}[dict get $spacing_problems [$net getName]]
  }
  puts $file [format "%s %s (%s, rule %s): %s" [expr {$problems eq {} ? "pass" : "FAIL"}] [$net getName] $clock \
    [expr {$rule eq "NULL" ? "none" : [$rule getName]}] [format_table $table]]
  foreach problem $problems {
    puts $file "  $problem"
    if {$violations < 40} {
      puts "FAIL [$net getName]: $problem"
    }
    incr violations
  }
  if {$problems ne {}} {
    incr failed_nets
  }
  dict for {layer widths} $table {
    dict for {width length} $widths {
      set key [list $layer $width]
      dict set totals $key [expr {[dict exists $totals $key] ? [dict get $totals $key] + $length : $length}]
    }
  }
}
foreach line $unexpected {
  puts $file "FAIL $line, which is neither a tree cell nor a clock sink"
  puts "FAIL $line, which is neither a tree cell nor a clock sink"
  incr violations
}

puts $file "\nTrunk wire by layer and width"
foreach key [lsort [dict keys $totals]] {
  puts $file [format "  %-10s %5s um wide %10.1f um" {*}$key [dict get $totals $key]]
}
puts $file "Leaf wire by layer"
foreach layer [lsort [dict keys $leaf_totals]] {
  puts $file [format "  %-10s %10.1f um" $layer [dict get $leaf_totals $layer]]
}
set worst_line [format "Worst pin: %s with %.2f um of lower-layer wire (bound %.1f um)" {*}$worst_pin $pin_lower_bound]
puts $file "\n$worst_line"
puts $worst_line

puts $file [format "\nNearest shape of another net, by trunk shape (%d trunk shapes against %d shapes, %d s)" \
  [llength $trunk_shapes] $measured $spacing_time]
puts $file [format "  %-8s %-8s %7s %9s  %s" layer shape count "gap um" "other net at"]
set counts {}
foreach entry $trunk_shapes {
  dict incr counts [list [lindex $entry 1 0] [lindex $entry 1 5]]
}
foreach key [lsort [dict keys $counts]] {
  if {[dict exists $nearest $key]} {
    lassign [dict get $nearest $key] distance trunk_name other kind x y
    set text [format "%9.3f  %s (%s) at (%.2f, %.2f), from %s" [um $distance] $other $kind [um $x] [um $y] $trunk_name]
  } else {
    set text [format "%9s  none within %.2f um" - [um [expr {2 * [tcl::mathfunc::max 0 {*}[dict values $rule_spacing]]}]]]
  }
  puts $file [format "  %-8s %-8s %7d %s" {*}$key [dict get $counts $key] $text]
}
puts $file [format "Spacing misses: %d" [llength $sites]]
foreach site $sites {
  puts $file "  [lindex $site 0] [site_text $site]"
}
if {$sites ne {}} {
  lassign [lindex $sites 0] trunk_name layer kinds other other_kind distance x y
  set spacing_line [format "Worst spacing: %.3f um, %s %s of %s to %s (%s) at (%.2f, %.2f) (rule %.2f um)" [um $distance] \
    $layer $kinds $trunk_name $other $other_kind [um $x] [um $y] [um [dict get $rule_spacing $layer]]]
} else {
  set best {}
  dict for {key value} $nearest {
    if {$best eq {} || [lindex $value 0] < [lindex $best 1]} {
      set best [list $key {*}$value]
    }
  }
  if {$best eq {}} {
    set spacing_line "Worst spacing: no shape of another net within reach of a trunk shape"
  } else {
    lassign $best key distance trunk_name other kind x y
    set spacing_line [format "Worst spacing: %.3f um, %s %s of %s to %s (%s) at (%.2f, %.2f) (rule %.2f um)" [um $distance] \
      {*}$key $trunk_name $other $kind [um $x] [um $y] [um [dict get $rule_spacing [lindex $key 0]]]]
  }
}
puts $file $spacing_line
puts $spacing_line
if {$violations} {
  set verdict "clock_trunks: FAIL, $violations violations on $failed_nets of $trunks trunk nets ($leaves leaf nets free)"
} else {
  set verdict "clock_trunks: PASS, $trunks trunk nets comply ($leaves leaf nets free)"
}
puts $file "\n$verdict"
close $file
puts $verdict
puts "report: $report"
exit [expr {$violations ? 1 : 0}]
