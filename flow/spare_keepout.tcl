# Keep-out of Metal2 over the open outputs of spare cells

# Each open output of a spare cell gets a Metal2 blockage over its column, the tallest of its Metal1
# rectangles that holds a Via1 landing, so that a later metal change can drop a via there: the 1.1
# ECO met 43 shorts where held Metal2 ran over new pins. The box is the column itself, 0.22 to 0.46
# um wide. The router already keeps the layer's spacing from a blockage, and a wider box would cut
# the small gates' own inputs, 0.18 to 0.24 um beside the output, off from their tie nets.
# Returns the obstructions, which the caller destroys once routing is done.
proc spare_keepout {block} {
  set layer [[ord::get_db_tech] findLayer Metal2]
  set landing [dbu 0.21]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set column ""
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {[$pin_layer getName] ne "Metal1" || [$box dx] < $landing} {
          continue
        }
        if {$column eq "" || [$box dy] > [$column dy]} {
          set column $box
        }
      }
      if {$column eq ""} {
        error "output [$inst getName]/[[$iterm getMTerm] getName] has no Metal1 column for a Via1"
      }
      lappend obstructions [odb::dbObstruction_create $block $layer [$column xMin] [$column yMin] [$column xMax] \
        [$column yMax]]
    }
  }
  return $obstructions
}
