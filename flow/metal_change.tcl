# Metal-only change on a final database: spare cells joined to the design by a list of changes, and
# their nets routed again with every other wire held

source flow/common.tcl
source flow/layout.tcl
set stage metal_change
set report $report_dir/$stage.rpt
set start $::env(METAL_CHANGE_START)
set changes $::env(METAL_CHANGE_LIST)
set pass [expr {[info exists ::env(METAL_CHANGE_PASS)] ? $::env(METAL_CHANGE_PASS) : ""}]
set round [expr {[info exists ::env(METAL_CHANGE_ROUND)] ? $::env(METAL_CHANGE_ROUND) : 1}]
set check_only [expr {[info exists ::env(METAL_CHANGE_CHECK_ONLY)] && $::env(METAL_CHANGE_CHECK_ONLY)}]

proc log {text} {
  puts $text
  set file [open $::report a]
  puts $file $text
  close $file
}

# Names as written in the list or as the database keeps them, with escaped brackets
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc is_spare {inst} {
  return [string match $::spare_prefix* [$inst getName]]
}

proc is_trunk {net} {
  return [expr {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"}]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A tie net, or a net between spares such as the one by which a spare flop holds its gate closed
proc is_spare_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_spare [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
}

# A spare is in use once a data input is on a net that no spare drives or a data output drives a
# net. Its clock, reset and scan pins are connected by the build and don't count.
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $::spare_held_pins \
      || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[$iterm isInputSignal] && ![is_spare_net $net]} {
      return 1
    }
  }
  return 0
}

# Nets whose wires lie over the given pins: Metal1 or Via1 within 0.2 um of a pin shape, or Metal2
# within 0.2 um of its column over the cell's height. Held in place, such Metal2 left new pins of
# the 1.1 ECO unreachable (43 shorts at their vias).
proc nets_over_pins {iterms skip} {
  set margin [dbu 0.2]
  set bin_size [dbu 10]
  set areas {}
  set bins {}
  foreach iterm $iterms {
    set cell [[$iterm getInst] getBBox]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin
      set pin_name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      lappend areas [list Metal1 [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
        [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}] $pin_name]
      lappend areas [list Metal2 [expr {[$pin xMin] - $margin}] [$cell yMin] [expr {[$pin xMax] + $margin}] \
        [$cell yMax] $pin_name]
    }
  }
  foreach area $areas {
    lassign $area layer x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
      for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
        dict lappend bins [list $bx $by] $area
      }
    }
  }
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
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
      set hit ""
      for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size && $hit eq ""} {incr bx} {
        for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size && $hit eq ""} {incr by} {
          if {![dict exists $bins [list $bx $by]]} {
            continue
          }
          foreach area [dict get $bins [list $bx $by]] {
            lassign $area area_layer a1 b1 a2 b2 pin_name
            if {$area_layer eq $name && $a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
              set hit $pin_name
              break
            }
          }
        }
      }
      if {$hit ne ""} {
        dict set found [$net getName] $hit
        break
      }
    }
  }
  return $found
}

# Nets over new pins are routed again, except a trunk net, which the change may not touch
proc add_nets_over_pins {iterms} {
  dict for {name pin} [nets_over_pins $iterms $::reroute] {
    set net [$::block findNet $name]
    if {[is_trunk $net]} {
      error "refused: trunk net [net_name $net] lies over $pin, which the change uses"
    }
    dict set ::reroute $name $net
    incr ::crossing
    log [format "  %-40s over %s" [net_name $net] $pin]
  }
}

proc write_nets {path} {
  set file [open $path w]
  foreach name [lsort [dict keys $::reroute]] {
    puts $file $name
  }
  close $file
}

# Antennas of the routed nets, in a session of each round
# A miss that the jumpers left takes the nearest free spare diode at a load of its net, and the
# nets of that round are routed again. No new cell is added.
if {$pass eq "antennas"} {
  read_kit_lef
  read_db $out_dir/${stage}_routed$round.odb
  set block [ord::get_db_block]
  set routed {}
  for {set i 1} {$i <= $round} {incr i} {
    set file [open $out_dir/${stage}_nets$i.txt]
    while {[gets $file name] >= 0} {
      dict set routed $name 1
    }
    close $file
  }
  set violating {}
  foreach name [dict keys $routed] {
    if {[check_antennas -net $name] > 0} {
      lappend violating [$block findNet $name]
    }
  }
  log "\n== antennas after route $round: [llength $violating] of [dict size $routed] routed nets break the rule"
  if {$violating eq {}} {
    write_db $out_dir/5_4_eco.odb
    exit
  }
  if {$round >= 3} {
    error "antenna violations left after $round routes: [lmap net $violating {net_name $net}]"
  }

  set diodes {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [[$inst getMaster] getName] eq "sg13g2_antennanp" \
      && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend diodes $inst
    }
  }
  set reroute {}
  set crossing 0
  set used {}
  foreach net $violating {
    set best ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach diode $diodes {
        if {[dict exists $used [$diode getName]]} {
          continue
        }
        lassign [$diode getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $diode]
        }
      }
    }
    if {$best eq ""} {
      error "no free spare diode for net [net_name $net]"
    }
    lassign $best distance diode
    dict set used [$diode getName] 1
    set touch [$diode isDoNotTouch]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    $diode setDoNotTouch $touch
    dict set reroute [$net getName] $net
    log [format "  spare diode %s joins %s, %.1f um from its nearest load" [plain_name $diode] \
      [net_name $net] [microns $distance]]
  }
  add_nets_over_pins [lmap name [dict keys $used] {[$block findInst $name] findITerm A}]
  log "[dict size $reroute] nets to route again ($crossing of them for wires over a diode pin)"
  pin_access
  write_nets $out_dir/${stage}_nets[expr {$round + 1}].txt
  write_db $out_dir/${stage}_edit[expr {$round + 1}].odb
  exit
}

read_kit_lef
read_db $start
set block [ord::get_db_block]
set file [open $report w]
puts $file "metal change $changes on $start"
close $file

# List of changes: a pin, the net it leaves and the net it joins, one change a line
set entries {}
set file [open $changes]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {$fields eq {}} {
    continue
  }
  if {[llength $fields] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $fields 0] -> inst_name pin_name]} {
    error "$changes line $number: expected INSTANCE/PIN, the net it leaves and the net it joins"
  }
  lappend entries [list $number $inst_name $pin_name {*}[lrange $fields 1 2]]
}
close $file
if {$entries eq {}} {
  error "$changes holds no change"
}

# Checks of each line against the start database
set refusals {}
proc refuse {number text} {
  lappend ::refusals "refused: line $number: $text"
}

set pins {}
set spare_driven {}
set new_nets {}
foreach entry $entries {
  lassign $entry number inst_name pin_name leaves joins
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number "no cell $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    refuse $number "$inst_name has no signal pin $pin_name"
    continue
  }
  if {[dict exists $pins $iterm]} {
    refuse $number "$inst_name/$pin_name is changed twice"
    continue
  }
  dict set pins $iterm $number
  set now [$iterm getNet]
  if {[net_name $now] ne [string map {\\ ""} $leaves]} {
    refuse $number "$inst_name/$pin_name is on [net_name $now], not on $leaves"
  }
  if {[is_trunk $now]} {
    refuse $number "$inst_name/$pin_name is on trunk net [net_name $now]"
  }
  set target [find_object Net $joins]
  if {$target eq "NULL"} {
    if {![string match $metal_change_net_prefix* $joins]} {
      refuse $number "no net $joins, and a new net must begin with $metal_change_net_prefix"
    }
    dict set new_nets $joins 1
  } elseif {[is_trunk $target]} {
    refuse $number "$joins is a trunk net"
  } elseif {[$target isSpecial]} {
    refuse $number "$joins is a supply net"
  }
  if {[is_spare $inst]} {
    if {$pin_name in $spare_held_pins} {
      refuse $number "$inst_name/$pin_name is a clock, reset or scan pin of a spare cell"
    } elseif {[spare_in_use $inst]} {
      refuse $number "spare $inst_name is already in use"
    } elseif {[$iterm isOutputSignal]} {
      if {$now ne "NULL"} {
        refuse $number "spare output $inst_name/$pin_name already drives [net_name $now]"
      }
      dict set spare_driven $joins 1
    } elseif {$now ne "NULL" && ![is_spare_net $now]} {
      refuse $number "spare input $inst_name/$pin_name is on [net_name $now], which no spare drives"
    }
  } elseif {![$iterm isInputSignal]} {
    refuse $number "$inst_name is outside the spares, and only an input of such a cell may move"
  }
}

# A pin of a cell outside the spares may only move onto a net that a spare cell drives: a net that a
# spare output joins, or the net of a spare flop or gate output.
foreach entry $entries {
  lassign $entry number inst_name pin_name leaves joins
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL" || [is_spare $inst] || [dict exists $spare_driven $joins]} {
    continue
  }
  set target [find_object Net $joins]
  if {$target eq "NULL" || ![is_spare_net $target]} {
    refuse $number "$inst_name is outside the spares, and its pin may only move onto a net that a spare drives"
  }
}
foreach text $refusals {
  log $text
}
if {$refusals ne {}} {
  error "[llength $refusals] of [llength $entries] changes refused"
}
log "[llength $entries] changes accepted"

# Reconnection
# Spare cells are dont_touch after the tree stage, and so may be their tie nets, so the mark is taken
# off each object for the change and put back after it.
set reroute {}
set used {}
foreach entry $entries {
  lassign $entry number inst_name pin_name leaves joins
  set inst [find_object Inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set target [find_object Net $joins]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $joins]
  }
  set objects [list $inst $target]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
    dict set reroute [[$iterm getNet] getName] [$iterm getNet]
  }
  set marks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
  dict set reroute [$target getName] $target
  lappend used $iterm
  log [format "  %-40s %-28s -> %s" $inst_name/$pin_name $leaves $joins]
}
log "[dict size $reroute] nets changed, [dict size $new_nets] of them new"

# A tie net left with its tie cell alone is removed with its wires.
foreach name [dict keys $reroute] {
  set net [dict get $reroute $name]
  if {[is_tie_net $net] && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 0
    [lindex [$net getITerms] 0] disconnect
    log "  tie net [net_name $net] has no load left and is removed"
    odb::dbNet_destroy $net
    dict unset reroute $name
  }
}

# Nets over the pins that the change uses
set crossing 0
add_nets_over_pins $used
log "[dict size $reroute] nets to route again ($crossing of them for wires over a pin of the change)"
write_nets $out_dir/${stage}_nets1.txt
if {$check_only} {
  exit
}

# Access points of the new connections, found while every net is plain: the router stops
# (DRT-0300) when it writes access points back in the held routing session.
pin_access
write_db $out_dir/${stage}_edit1.odb

# Route, then antennas, for at most three rounds
file delete {*}[glob -nocomplain $out_dir/${stage}_edit\[2-9\].odb $out_dir/5_4_eco.odb]
for {set round 1} {[file exists $out_dir/${stage}_edit$round.odb]} {incr round} {
  exec env ROUTE_HELD_START=$out_dir/${stage}_edit$round.odb ROUTE_HELD_NETS=$out_dir/${stage}_nets$round.txt \
    ROUTE_HELD_OUTPUT=$out_dir/${stage}_routed$round.odb ROUTE_HELD_STAGE=${stage}_$round ROUTE_HELD_JUMPERS=1 \
    openroad -threads $num_threads -no_init -exit flow/route_held.tcl >@ stdout 2>@ stderr
  exec env METAL_CHANGE_PASS=antennas METAL_CHANGE_ROUND=$round openroad -threads $num_threads -no_init -exit \
    flow/metal_change.tcl >@ stdout 2>@ stderr
}
if {![file exists $out_dir/5_4_eco.odb]} {
  error "no routed database after [expr {$round - 1}] rounds"
}
