# Routing of the nets that the 1.1 ECO changed, with every other wire held as it is

source flow/common.tcl
source flow/trunk_keepout.tcl
set stage 5_4_eco
set report $report_dir/${stage}_route.rpt
set pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : ""}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $out_dir/${stage}_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc log {text} {
  puts $text
  set file [open $::report a]
  puts $file $text
  close $file
}

set reroute {}
set file [open $out_dir/${stage}_nets.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the ECO is not in the edited database"
  }
  dict set reroute $name $net
}
close $file

# Scratch session
# The detailed router reroutes neighbours and clock trunks when it runs on a routed database, and it
# holds a fixed wire only to its layer's spacing. So every other net is made special here, with its
# wires copied into special wires that the router only avoids, and the trunk rule's extra spacing is
# blocked around each trunk shape. The changed nets' wiring is then spliced into the edited database.
if {$pass eq ""} {
  set file [open $report w]
  puts $file "ECO 1.1 routing of [dict size $reroute] nets"
  close $file

  # Keep-out around the trunk shapes on Metal4 and Metal5
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [dict exists $reroute [$net getName]]} {
      error "trunk net [$net getName] is among the nets to route"
    }
  }
  log "keep-out boxes around trunk shapes: [llength [trunk_keepout $block]]"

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
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path [odb::dbWirePath]
      set piece [odb::dbWirePathShape]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [odb::dbWirePathShape_shape_get $piece]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set bounds [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$bounds xMin]}] \
              [expr {[$shape yMin] - [$bounds yMin]}] STRIPE
          } else {
            set x2 [$shape xMax]
            if {[$shape getDX] % 2 && [$shape getDY] % 2} {
              incr x2 -1
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x2 [$shape yMax] STRIPE
          }
          incr boxes
        }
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

  # Wires of the changed nets are routed afresh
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
    error "the router left $violations violations on the ECO's nets"
  }

  # Wiring of the changed nets, for the splice
  write_def $out_dir/${stage}_scratch.def
  set file [open $out_dir/${stage}_scratch.def]
  set text [read $file]
  close $file
  file delete $out_dir/${stage}_scratch.def
  set start [string first "\n" $text [string first "\nNETS " $text]]
  set stop [string first "\nEND NETS" $text]
  set plain_names {}
  dict for {name net} $reroute {
    dict set plain_names [string map {\\ ""} $name] 1
  }
  set kept {}
  set entry ""
  foreach line [split [string range $text [expr {$start + 1}] $stop] "\n"] {
    append entry $line "\n"
    if {[string match "*;" [string trimright $line]]} {
      if {[regexp {^\s*-\s+(\S+)} $entry -> name] && [dict exists $plain_names [string map {\\ ""} $name]]} {
        lappend kept $entry
      }
      set entry ""
    }
  }
  set file [open $out_dir/${stage}_routes.def w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;"
  puts $file "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nNETS [llength $kept] ;"
  puts -nonewline $file [join $kept ""]
  puts $file "END NETS\nEND DESIGN"
  close $file
  if {[llength $kept] != [dict size $reroute]} {
    error "[llength $kept] of [dict size $reroute] routed nets written"
  }
  exec env ECO_ROUTE_PASS=splice openroad -threads $num_threads -no_init -exit flow/eco1_route.tcl \
    >@ stdout 2>@ stderr
  exit
}

# Splice into the edited database
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
read_def -floorplan_initialize $out_dir/${stage}_routes.def
set unrouted 0
dict for {name net} $reroute {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted nets of the ECO have no wiring after the splice"
}
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}

# Routed nets beside the trunks
# For each routed net, its nearest Metal4 or Metal5 shape to a trunk shape, edge to edge, which the
# keep-out holds at the rule's spacing or more
set bin_size [dbu 20]
set trunk_boxes {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach box [net_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getName] ni $clock_trunk_layers} {
      continue
    }
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
      for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
        dict lappend trunk_boxes [list [$layer getName] $bx $by] [list $x1 $y1 $x2 $y2 [$net getName]]
      }
    }
  }
}
set nearest {}
dict for {name net} $reroute {
  set best ""
  foreach box [net_boxes $net] {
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
          lassign $trunk a1 b1 a2 b2 trunk_net
          set dx [expr {max(0, max($a1 - $x2, $x1 - $a2))}]
          set dy [expr {max(0, max($b1 - $y2, $y1 - $b2))}]
          set gap [expr {hypot($dx, $dy)}]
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

write_db $out_dir/$stage.odb
