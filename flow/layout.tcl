# Routed wiring of the block: shapes of nets and net entries of a DEF

# Pieces of a net's wire from the path iterator, each {wire layer x1 y1 x2 y2 rule} or
# {via via x y rule}, where rule is the path's layer rule or NULL
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set rule [odb::dbWirePath_rule_get $path]
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend pieces [list via $via {*}[$shape getViaXY] $rule]
      } else {
        lappend pieces [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $rule]
      }
    }
  }
  return $pieces
}

# Boxes of a via placed at x y, as {layer x1 y1 x2 y2} on every layer it has
proc via_shapes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
      [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Patches of a routed net as {layer x1 y1 x2 y2}
# The path iterator skips the router's patches (RECT in the DEF), and the decoder gives their point
# and layer but not their offsets, which Tcl cannot receive. The offsets are therefore read from the
# wire's own entries, where a patch is opcode 14 followed by three operands. Both readings must agree
# in number. A patch need not hold its point: the router wrote RECT ( -105 145 105 235 ) beside a jog.
proc wire_patches {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend points [list [$decoder getLayer] {*}$point]
    }
  }
  if {$points eq {}} {
    return {}
  }
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }
  if {[llength $offsets] != [llength $points]} {
    error "[$net getName]: [llength $points] patches decoded, [llength $offsets] found in the wire"
  }
  set boxes {}
  foreach point $points offset $offsets {
    lassign $point layer x y
    lassign $offset dx1 dy1 dx2 dy2
    lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $boxes
}

# Every shape of a routed net as {layer x1 y1 x2 y2 kind}, the kind being wire, pad (a box of a via,
# cut layers included) or patch
proc net_shapes {net} {
  set shapes {}
  foreach piece [wire_pieces $net] {
    if {[lindex $piece 0] eq "wire"} {
      lappend shapes [list {*}[lrange $piece 1 5] wire]
    } else {
      lassign $piece kind via x y
      foreach box [via_shapes $via $x $y] {
        lappend shapes [list {*}$box pad]
      }
    }
  }
  foreach box [wire_patches $net] {
    lappend shapes [list {*}$box patch]
  }
  return $shapes
}

# Net entries of the block's DEF, as {name entry}, each entry from its "- name" line to its ";"
proc def_net_entries {block} {
  set path [file join $::out_dir [pid].nets.def]
  write_def $path
  set file [open $path]
  set text [read $file]
  close $file
  file delete $path
  set start [string first "\n" $text [string first "\nNETS " $text]]
  set stop [string first "\nEND NETS" $text]
  set entries {}
  set entry ""
  foreach line [split [string range $text [expr {$start + 1}] $stop] "\n"] {
    append entry $line "\n"
    if {[string match "*;" [string trimright $line]]} {
      if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
        lappend entries [list $name $entry]
      }
      set entry ""
    }
  }
  return $entries
}

# A DEF that holds only the given net entries, for read_def -floorplan_initialize
proc write_nets_def {path block entries} {
  set file [open $path w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $file "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nNETS [llength $entries] ;"
  puts -nonewline $file [join $entries ""]
  puts $file "END NETS\nEND DESIGN"
  close $file
}
