# Macro rows, delay macros, halos and keep-outs

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set pitch_x [dbu $track_pitch_x]
set pitch_y [dbu $track_pitch_y]
set halo [dbu $macro_halo]

proc snap_down {value pitch} {
  return [expr {($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {(($value + $pitch - 1) / $pitch) * $pitch}]
}

# Macros of one master, keyed by source channel, in name order
proc macros_by_source {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern $name]} {
      continue
    }
    if {![regexp $::source_regexp $name -> source]} {
      error "macro $name belongs to no source channel"
    }
    dict lappend found $source $inst
  }
  dict for {source insts} $found {
    dict set found $source [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  }
  return $found
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] bx by
  if {$bx != $x || $by != $y} {
    error "[$inst getName] landed at $bx $by, not $x $y"
  }
  puts [format "macro %-40s %-4s at %.2f %.2f" [$inst getName] $orient [microns $x] [microns $y]]
}

# Coefficient rows
# Source 0's pair lies on the south edge with its pins up, source 1's under the pin channel with
# its pins down.
set coef [macros_by_source $coef_master $coef_regexp]
foreach source {0 1} {
  if {![dict exists $coef $source] || [llength [dict get $coef $source]] != 2} {
    error "source $source needs two $coef_master macros"
  }
}
set coef_width [[[ord::get_db] findMaster $coef_master] getWidth]
set coef_height [[[ord::get_db] findMaster $coef_master] getHeight]
set north_gap [expr {$core_ux - $core_lx - 2 * $coef_width}]
if {$north_gap < [dbu $north_gap_min]} {
  error [format "core too narrow: north gap %.2f um, %.2f um needed; the rows must turn into columns" \
    [microns $north_gap] $north_gap_min]
}
set south_y $core_ly
set north_y [snap_down [expr {$core_uy - [dbu $pin_channel] - $coef_height}] $pitch_y]
# The macro width is no whole number of tracks, so the east macros sit up to one track inside the edge.
set east_x [snap_down [expr {$core_ux - $coef_width}] $pitch_x]
lassign [dict get $coef 0] west east
place_fixed $west $core_lx $south_y MX
place_fixed $east $east_x $south_y MX
lassign [dict get $coef 1] west east
place_fixed $west $core_lx $north_y R0
place_fixed $east $east_x $north_y R0

# Delay macros back to back at the west end of the middle band, east of the routing channel
set delay [macros_by_source $delay_master .]
foreach source {0 1} {
  if {![dict exists $delay $source] || [llength [dict get $delay $source]] != 1} {
    error "source $source needs one $delay_master macro"
  }
}
set delay_height [[[ord::get_db] findMaster $delay_master] getHeight]
set band_low [expr {$south_y + $coef_height}]
set band_high $north_y
if {$band_high - $band_low < 2 * ($delay_height + $halo) + [dbu $delay_macro_gap]} {
  error "the middle band of [microns [expr {$band_high - $band_low}]] um cannot hold the delay macros"
}
set delay_x [snap_up [expr {$core_lx + [dbu $delay_macro_channel]}] $pitch_x]
set delay_y [snap_down [expr {($band_low + $band_high) / 2 - $delay_height}] $pitch_y]
place_fixed [dict get $delay 0] $delay_x $delay_y R0
place_fixed [dict get $delay 1] $delay_x [snap_up [expr {$delay_y + $delay_height + [dbu $delay_macro_gap]}] $pitch_y] MX

# Keep-outs: each macro with its halo, the routing channel west of the delay macros, and the pin
# channel above the north row
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setHalo $halo $halo $halo $halo 0
  set box [$inst getBBox]
  set west [expr {[[$inst getMaster] getName] eq $delay_master ? $core_lx : max($core_lx, [$box xMin] - $halo)}]
  lappend keepouts [list $west [expr {max($core_ly, [$box yMin] - $halo)}] \
                         [expr {min($core_ux, [$box xMax] + $halo)}] [expr {min($core_uy, [$box yMax] + $halo)}]]
}
foreach inst [dict get $coef 1] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {max($core_lx, [$box xMin] - $halo)}] [$box yMax] \
                         [expr {min($core_ux, [$box xMax] + $halo)}] $core_uy]
}
foreach box $keepouts {
  odb::dbBlockage_create $block {*}$box
}

# Rows are cut wherever a keep-out lies, so that no filler or repair cell can land there either
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$ky1 >= [$box yMax] || $ky2 <= [$box yMin]} {
      continue
    }
    set next {}
    foreach span $free {
      lassign $span a b
      if {$kx2 <= $a || $kx1 >= $b} {
        lappend next $span
        continue
      }
      if {$kx1 > $a} {
        lappend next [list $a [expr {$a + (($kx1 - $a) / $site_width) * $site_width}]]
      }
      if {$kx2 < $b} {
        lappend next [list [expr {$a + (($kx2 - $a + $site_width - 1) / $site_width) * $site_width}] $b]
      }
    }
    set free $next
  }
  if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $free {
    lassign $span a b
    set sites [expr {($b - $a) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $a $y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}

puts [format "north gap %.2f um, pin channel %.2f um" [microns [expr {$east_x - $core_lx - $coef_width}]] \
  [microns [expr {$core_uy - $north_y - $coef_height}]]]
