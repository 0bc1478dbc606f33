# Antenna diodes at the SRAM pins and at register clock pins of trunk nets
# The SRAM views state only part of the metal inside a macro, so a net into or out of one can break
# the antenna rule in the GDS while check_antennas passes: in the 1.6 layout the route to a delay
# macro's A_ADDR[6] came to a ratio of 262 on Metal4, and the macro's own wire takes up to 41% of
# the limit of 200. Every macro input that logic drives therefore gets a diode just outside the
# halo in front of its pin, and every gate that a macro output drives gets one beside it. An input
# held by a tie cell needs none, because the tie cell stands beside the pin. A pin or gate that
# already has a diode on its net nearby is left alone, so a stage can run this again after a repair
# has put a cell between a pin and its diode.

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc diode_near {net x y} {
  set reach [dbu 30]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc add_diode {block net x y {prefix macro_diode}} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $master ${prefix}_$index]
  $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

# A diode in front of one macro input, just outside the halo. Returns 1 when it adds one.
proc pin_diode {block iterm} {
  set net [$iterm getNet]
  if {[tie_driven $net]} {
    return 0
  }
  set box [[$iterm getInst] getBBox]
  set halo [dbu $::macro_halo]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [$iterm getAvgXY] -> x y
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - $row_height}]
  }
  if {[diode_near $net $x $y]} {
    return 0
  }
  add_diode $block $net $x $y
  return 1
}

# Returns the number of diodes added. The caller legalises them and runs global_connect.
proc macro_diodes {block} {
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }

      # Input: a diode in front of the pin
      if {[$iterm isInputSignal]} {
        incr added [pin_diode $block $iterm]
        continue
      }

      # Output: a diode beside each gate that it drives
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$load eq $iterm || ![$load isInputSignal] || [is_diode $inst]} {
          continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
        if {![diode_near $net $x $y]} {
          add_diode $block $net $x $y
          incr added
        }
      }
    }
  }
  return $added
}

# Register clock pins of trunk nets
# A trunk wire reaches a register's small clock gate over a long run of Metal4, and two such pins
# broke the antenna rule once routed (ratios 317 and 428 against 200). Routed trunk wiring is fixed
# and takes no diode afterwards, so every such pin gets one beside it while the tree is built.
proc clock_pin_diodes {block nets} {
  set added 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode $block $net [expr {$x + [[$inst getMaster] getWidth] / 2}] $y trunk_diode
      incr added
    }
  }
  return $added
}
