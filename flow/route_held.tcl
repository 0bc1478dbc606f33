# Routing of a list of nets with every other wire held as it is and the trunk keep-out
# ROUTE_HELD_START names the edited database, ROUTE_HELD_NETS a file with one net name a line,
# ROUTE_HELD_OUTPUT the routed database, and ROUTE_HELD_STAGE the stage whose reports it writes.

source flow/common.tcl
source flow/trunk_keepout.tcl
source flow/spare_keepout.tcl
set start $::env(ROUTE_HELD_START)
set nets_file $::env(ROUTE_HELD_NETS)
set output $::env(ROUTE_HELD_OUTPUT)
set stage $::env(ROUTE_HELD_STAGE)
set report $report_dir/${stage}_route.rpt
set routes_def $out_dir/${stage}_routes.def
set pass [expr {[info exists ::env(ROUTE_HELD_PASS)] ? $::env(ROUTE_HELD_PASS) : ""}]

read_kit_lef
read_db $start
set block [ord::get_db_block]

proc log {text} {
  puts $text
  set file [open $::report a]
  puts $file $text
  close $file
}

set reroute {}
set file [open $nets_file]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $nets_file is not in $start"
  }
  dict set reroute $name $net
}
close $file

# Scratch session
# The detailed router reroutes neighbours and clock trunks when it runs on a routed database, and it
# holds a fixed wire only to its layer's spacing. So every other net is made special here, with its
# wires copied into special wires that the router only avoids, and the trunk rule's extra spacing is
# blocked around each trunk shape. The routed nets' wiring is then spliced into the start database.
if {$pass eq ""} {
  set file [open $report w]
  puts $file "routing of [dict size $reroute] nets in $start, every other wire held"
  close $file

  # Keep-out around the trunk shapes on Metal4 and Metal5
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [dict exists $reroute [$net getName]]} {
      error "trunk net [$net getName] is among the nets to route"
    }
  }
  log "keep-out boxes around trunk shapes: [llength [trunk_keepout $block]]"
  log "keep-out boxes over open spare outputs: [llength [spare_keepout $block]]"

  # Every other signal net held as special wires
  # Wires, vias and the router's patches are copied. A box odd in both directions stops the router
  # (DRT-0102), so such a box loses 1 nm of width.
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach piece [wire_pieces $net] {
        if {[lindex $piece 0] eq "via"} {
          lassign $piece kind via x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          lassign $piece kind layer x1 y1 x2 y2
          if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
            incr x2 -1
          }
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        }
        incr boxes
      }
      foreach patch [wire_patches $net] {
        odb::dbSBox_create $swire {*}$patch STRIPE
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    incr held
  }
  log "nets held as special wiring: $held, $boxes shapes"

  # Wires of the listed nets are routed afresh
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock [join $clock_trunk_layers -]
  foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -verbose

  # ROUTE_HELD_JUMPERS=1 lets the global router mend antenna misses of the listed nets by a jumper
  # to a higher layer, for a metal-only change, which may add no diode.
  if {[info exists ::env(ROUTE_HELD_JUMPERS)] && $::env(ROUTE_HELD_JUMPERS)} {
    repair_antennas -jumper_only -iterations 1
  }
  detailed_route -no_pin_access -output_drc $report_dir/${stage}_route_drc.rpt -verbose 1
  set violations 0
  set file [open $report_dir/${stage}_route_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $file
  log "router violations $violations"
  if {$violations > 0} {
    error "the router left $violations violations on the listed nets"
  }

  # Wiring of the listed nets, for the splice
  # The DEF writes a name without the database's escapes, so both are compared without them.
  set plain_names {}
  dict for {name net} $reroute {
    dict set plain_names [string map {\\ ""} $name] 1
  }
  set kept {}
  foreach entry [def_net_entries $block] {
    lassign $entry name text
    if {[dict exists $plain_names [string map {\\ ""} $name]]} {
      lappend kept $text
    }
  }
  write_nets_def $routes_def $block $kept
  if {[llength $kept] != [dict size $reroute]} {
    error "[llength $kept] of [dict size $reroute] routed nets written"
  }
  exec env ROUTE_HELD_PASS=splice openroad -threads $num_threads -no_init -exit flow/route_held.tcl \
    >@ stdout 2>@ stderr
  exit
}

# Splice into the start database
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
read_def -floorplan_initialize $routes_def
set unrouted 0
dict for {name net} $reroute {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted listed nets have no wiring after the splice"
}
if {![design_is_routed]} {
  error "design has unrouted nets after the splice"
}

# Routed nets beside the trunks
# For each routed net, its nearest Metal4 or Metal5 shape to a trunk shape, edge to edge, which the
# keep-out holds at the rule's spacing or more
set bin_size [dbu 20]
set trunk_boxes {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach box [net_shapes $net] {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getName] ni $clock_trunk_layers} {
      continue
    }
    set spacing [[$rule getLayerRule $layer] getSpacing]
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
      for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
        dict lappend trunk_boxes [list [$layer getName] $bx $by] [list $x1 $y1 $x2 $y2 [$net getName] $spacing]
      }
    }
  }
}
set nearest {}
set close {}
dict for {name net} $reroute {
  set best ""
  foreach box [net_shapes $net] {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getName] ni $clock_trunk_layers} {
      continue
    }
    for {set bx [expr {$x1 / $bin_size - 1}]} {$bx <= $x2 / $bin_size + 1} {incr bx} {
      for {set by [expr {$y1 / $bin_size - 1}]} {$by <= $y2 / $bin_size + 1} {incr by} {
        set key [list [$layer getName] $bx $by]
        if {![dict exists $trunk_boxes $key]} {
          continue
        }
        foreach trunk [dict get $trunk_boxes $key] {
          lassign $trunk a1 b1 a2 b2 trunk_net spacing
          set dx [expr {max(0, max($a1 - $x2, $x1 - $a2))}]
          set dy [expr {max(0, max($b1 - $y2, $y1 - $b2))}]
          set gap [expr {hypot($dx, $dy)}]
          if {$gap < $spacing} {
            dict set close $name 1
          }
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [$layer getName] $trunk_net [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
          }
        }
      }
    }
  }
  if {$best ne ""} {
    lappend nearest [list $name {*}$best]
  }
}
log "\nrouted nets with a Metal4 or Metal5 shape within 20 um of a trunk shape: [llength $nearest]"
foreach entry [lrange [lsort -real -index 1 $nearest] 0 9] {
  lassign $entry name gap layer trunk_net x y
  log [format "  %-44s %.3f um on %s from %s, near (%.2f, %.2f) um" $name [microns $gap] $layer $trunk_net \
    [microns $x] [microns $y]]
}
log "routed nets closer to a trunk shape than its rule's spacing: [dict size $close]"
if {[dict size $close] > 0} {
  error "routed nets closer to a trunk shape than its rule's spacing: [dict keys $close]"
}

# Antennas of the routed nets
# Diodes cannot be added here without moving held wires, so a miss is reported and left to the
# sign-off's antenna check.
set antennas 0
dict for {name net} $reroute {
  incr antennas [check_antennas -net $name]
}
log "routed nets with antenna violations: $antennas"

write_db $output
