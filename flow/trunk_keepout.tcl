# Keep-out around fixed clock trunk wiring

source flow/layout.tcl

# The router holds other nets to the layer's spacing from a fixed wire, so every Metal4 and Metal5
# shape of a trunk net is blocked, grown by the rule's spacing less the layer's. The via pads at the
# pins and the router's patches are blocked too: a keep-out of the wires alone let signal wires pass
# 0.275 um from the pads. Returns the obstructions, which the caller destroys once routing is done.
proc trunk_keepout {block} {
  set obstructions {}
  set done {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }

    foreach box [net_shapes $net] {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getType] ne "ROUTING" || [$layer getName] ni $::clock_trunk_layers} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        error "rule [$rule getName] of trunk net [$net getName] has no [$layer getName] entry"
      }
      set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
      set key [list [$layer getName] $x1 $y1 $x2 $y2]
      if {[dict exists $done $key]} {
        continue
      }
      dict set done $key 1
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
        [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
  }
  return $obstructions
}
