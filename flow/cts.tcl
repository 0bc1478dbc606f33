# Clock trees of clk_core and pclk, SRAM clock lead, trunk rule and timing repair at both corners

source flow/common.tcl
source flow/diodes.tcl
set stage 5_1_cts
set report $report_dir/$stage.rpt

# Corners in one session
# The SDC is read once, with the slow corner's grade derates, so fast-corner hold carries 6% more
# late derate on the capture clock than sign-off gives it. That errs on the safe side by a few ps.
# The typical corner is there for the clock-pin slew that sign-off limits at that corner.
define_corners slow fast typ
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach lib $slow_libs {
  read_liberty -corner typ [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $out_dir/5_place.odb
set_kit_layer_rc
read_constraints [lindex $timing_modes 0]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Clock trees
# We build both trees ourselves rather than with clock_tree_synthesis. Its H-tree halves each
# region, so most of its levels have a fanout of two, and it splits a clock at the port into a
# register tree and a tree for gates and macros that share nothing below the port. Here every
# driver has 4 to 8 loads, and each level is formed by splitting its loads into groups by
# position, with a buffer at the centre of each group.
proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_(slgcp|lgcp)_} [[$inst getMaster] getName]]
}

proc is_spare_gate {inst} {
  return [expr {[string match $::spare_prefix* [$inst getName]] && [is_clock_gate $inst]}]
}

# Clock nets of the trees, from each clock port through buffers, inverters and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $::clock_ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set nets {}
  while {$pending ne {}} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_clock_cell $inst] && [clock_output_net $inst] ne "NULL"} {
        lappend pending [clock_output_net $inst]
      }
    }
  }
  return $nets
}

# Clock nets that drive a buffer or gate of the tree. The others feed register and macro clock
# pins alone and are leaves.
proc trunk_nets {} {
  set nets {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_clock_cell $inst] && [clock_output_net $inst] ne "NULL"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# A load of the tree: its input pin and where it sits (dbu)
proc load_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Groups of near-equal size, by recursive bisection across the wider side
proc split_items {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set size [expr {round(double([llength $items]) * $first / $count)}]
  return [concat [split_items [lrange $items 0 $size-1] $first] \
    [split_items [lrange $items $size end] [expr {$count - $first}]]]
}

# A buffer at the centre of a group that falls on a macro goes to the nearest point outside the
# macro's halo, so that legalisation has little to move.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_location {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set inside 0
    foreach box $::macro_boxes {
      lassign $box low_x low_y high_x high_y
      if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
        set inside 1
        set moves [list [list [expr {$x - $low_x}] $low_x $y] [list [expr {$high_x - $x}] $high_x $y] \
          [list [expr {$y - $low_y}] $x $low_y] [list [expr {$high_y - $y}] $x $high_y]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      }
    }
    if {!$inside} {
      break
    }
  }
  lassign $::core_box low_x low_y high_x high_y
  return [list [expr {min(max($x, $low_x), $high_x)}] [expr {min(max($y, $low_y), $high_y)}]]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  lassign [free_location $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

proc attach {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# New clock buffer with its own output net; returns its input as a load item, and the net
proc add_clock_buffer {master_name clock level x y} {
  set block [ord::get_db_block]
  set index [incr ::clock_buffer_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_${clock}_${level}_$index]
  lassign [place_centred $inst $x $y] x y
  set net [odb::dbNet_create $block clknet_${clock}_${level}_$index]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list [list [$inst findITerm A] $x $y] $net]
}

# New clock buffer in front of a tree buffer, halfway to its driver; returns the new buffer
proc buffer_in_front {inst master clock kind} {
  set input [$inst findITerm A]
  set feed [$input getNet]
  lassign [$input getAvgXY] found x y
  lassign [[$feed getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [add_clock_buffer $master $clock $kind [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] item net
  [lindex $item 0] connect $feed
  $input disconnect
  $input connect $net
  foreach changed [list $feed $net] {
    est::estimate_parasitic_net [sta::find_net [$changed getName]]
  }
  return [[lindex $item 0] getInst]
}

# Stage by stage from the registers up: the items of a stage, with those that join there, are split
# into the planned number of groups, and each group gets a buffer. Returns the items of the last
# stage, which the caller's driver takes. With an anchor {x y reach}, the last stage's buffers stand
# within reach of that point, on the way to their groups.
proc build_levels {clock items joins counts masters {anchor {}}} {
  set level 0
  foreach count $counts master $masters {
    incr level
    if {[dict exists $joins $level]} {
      lappend items {*}[dict get $joins $level]
    }
    if {$count == 0} {
      continue
    }
    set next {}
    foreach group [split_items $items $count] {
      lassign [centre $group] x y
      if {$anchor ne {} && $level == [llength $counts]} {
        lassign $anchor anchor_x anchor_y reach
        set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
        if {$distance > $reach} {
          set x [expr {round($anchor_x + ($x - $anchor_x) * $reach / $distance)}]
          set y [expr {round($anchor_y + ($y - $anchor_y) * $reach / $distance)}]
        }
      }
      lassign [add_clock_buffer $master $clock $level $x $y] item net
      attach $group $net
      lappend next $item
    }
    set items $next
  }
  incr level
  if {[dict exists $joins $level]} {
    lappend items {*}[dict get $joins $level]
  }
  return $items
}

# Buffers per stage for a number of loads at stage 1, where plan_joins gives the number of items
# that join each later stage, so that every driver has 4 to 8 loads and one cell drives the top
# stage. The cost counts short fanouts first and buffers second.
proc plan_stage {level loads} {
  global plan_memo plan_joins plan_depth clock_fanout_min clock_fanout_max
  if {[dict exists $plan_joins $level]} {
    incr loads [dict get $plan_joins $level]
  }
  if {[info exists plan_memo($level,$loads)]} {
    return $plan_memo($level,$loads)
  }
  if {$level == $plan_depth} {
    if {$loads > $clock_fanout_max} {
      set result {1e15 {}}
    } else {
      set result [list [expr {max(0, $clock_fanout_min - $loads) * 1e6}] {}]
    }
  } elseif {$loads == 0} {
    lassign [plan_stage [expr {$level + 1}] 0] cost counts
    set result [list $cost [linsert $counts 0 0]]
  } else {
    set result {1e15 {}}
    set low [expr {($loads + $clock_fanout_max - 1) / $clock_fanout_max}]
    for {set count $low} {$count <= max($low, $loads / $clock_fanout_min)} {incr count} {
      lassign [plan_stage [expr {$level + 1}] $count] cost counts
      set cost [expr {$cost + $count + max(0.0, $clock_fanout_min - double($loads) / $count) * 1e6}]
      if {$cost < [lindex $result 0]} {
        set result [list $cost [linsert $counts 0 $count]]
      }
    }
  }
  set plan_memo($level,$loads) $result
  return $result
}

# The least depth from the given one up whose plan has no short fanout: {depth counts}
proc plan_tree {loads joins least} {
  set best {}
  for {set depth $least} {$depth <= $::clock_tree_max_levels} {incr depth} {
    array unset ::plan_memo
    set ::plan_joins $joins
    set ::plan_depth $depth
    lassign [plan_stage 1 $loads] cost counts
    if {$cost < 1e15 && ($best eq {} || $cost < [lindex $best 0])} {
      set best [list $cost $depth $counts]
    }
    if {$cost < 1e6} {
      break
    }
  }
  if {$best eq {}} {
    error "no clock tree of at most $::clock_tree_max_levels levels for $loads loads and $joins"
  }
  return [lrange $best 1 2]
}

# A gate drives at most eight leaf buffers of at most eight registers each. A gate with more
# registers is split into copies on the same CLK, GATE and SCE nets, one for each part of its
# registers by position, named after the original with a _part suffix. Returns the CLK pins.
proc split_clock_gate {pin} {
  set block [ord::get_db_block]
  set gate [$pin getInst]
  set output [clock_output_net $gate]
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    load_item $iterm
  }]
  set limit [expr {$::clock_fanout_max * $::clock_fanout_max}]
  set count [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$count <= 1} {
    return [list $pin]
  }
  set pins [list $pin]
  set part 0
  foreach group [lrange [split_items $loads $count] 1 end] {
    incr part
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$part]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$output getName]_part$part]
    $net setSigType CLOCK
    [$clone findITerm [[[$output getFirstOutput] getMTerm] getName]] connect $net
    attach $group $net
    place_centred $clone {*}[centre $group]
    lappend pins [$clone findITerm [[$pin getMTerm] getName]]
  }
  puts "split [$gate getName] into [llength $pins] gates for [llength $loads] registers"
  return $pins
}

# Buffers for one level under a single driver: at most eight loads each, and four for the driver
# where the loads allow it
proc group_count {loads} {
  set fewest [expr {($loads + $::clock_fanout_max - 1) / $::clock_fanout_max}]
  return [expr {max(1, $fewest, min($::clock_fanout_min, $loads / $::clock_fanout_min))}]
}

# The tree of one clock port. Each clock gate takes the place of a buffer one level above the leaf
# buffers, so gated and ungated registers sit equally deep. The gate is moved to the centre of its
# registers and drives its leaf buffers close by. The DOUT capture flops of each SRAM that no gate
# serves get leaves of their own, and its clock pins a buffer of their own, which joins the tree
# where the lead comes out as planned.
proc build_clock_tree {port} {
  global clock_buffer clock_root_buffer clock_gate_buffer
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set registers {}
  set gates {}
  set spare_gates {}
  set macro_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macro_pins [$inst getName] $iterm
    } elseif {[is_spare_gate $inst]} {
      lappend spare_gates [load_item $iterm]
    } elseif {[is_clock_gate $inst]} {
      lappend gates {*}[split_clock_gate $iterm]
    } elseif {[[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] $iterm
    } else {
      error "$port drives [$inst getName] ([[$inst getMaster] getName]), which is no register, clock gate or macro"
    }
  }

  # SRAM clock buffers beside the clock pins, and the DOUT capture flops
  set joins {}
  set srams {}
  dict for {macro pins} $macro_pins {
    set items [lmap pin $pins {load_item $pin}]
    lassign [add_clock_buffer $::sram_clock_buffer $port sram {*}[centre $items]] item output
    attach $items $output
    dict lappend joins $::sram_clock_stage $item
    set capture {}
    set captured {}
    foreach output [[$block findInst $macro] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set inst [$load getInst]
        set name [$inst getName]
        if {[dict exists $registers $name]} {
          lappend capture [load_item [dict get $registers $name]]
          dict unset registers $name
        } elseif {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && [$inst findITerm CLK] ne "NULL"} {
          lappend captured [$inst findITerm CLK]
        }
      }
    }
    dict set srams $macro [dict create buffer [[lindex $item 0] getInst] port $port pins $pins \
      capture [concat [lmap item $capture {lindex $item 0}] $captured]]
    if {$capture eq {}} {
      continue
    }

    # One buffer over leaves of their own where fanouts allow, else the leaves alone
    lassign [plan_tree [llength $capture] {} 2] height counts
    if {$height == 2 && [llength $capture] >= $::clock_fanout_min * $::clock_fanout_min} {
      dict lappend joins 3 {*}[build_levels $port $capture {} [concat $counts 1] [list $clock_buffer $clock_buffer]]
    } else {
      set count [expr {([llength $capture] + $::clock_fanout_max - 1) / $::clock_fanout_max}]
      dict lappend joins 2 {*}[build_levels $port $capture {} [list $count] [list $clock_buffer]]
    }
  }

  # Clock gates
  # A gate of seven registers or fewer drives a single leaf buffer. With that light load the gate
  # is about as fast as a buffer, and its registers arrived 0.2 ns ahead of the others, so such a
  # gate hangs one buffer deeper. Driving its registers directly put them 0.32 ns ahead.
  set gate_items {}
  set small_gates {}
  foreach pin $gates {
    set gate [$pin getInst]
    set output [clock_output_net $gate]
    set loads [lmap iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      load_item $iterm
    }]
    set anchor [concat [place_centred $gate {*}[centre $loads]] [dbu $::clock_gate_reach]]
    set leaves [group_count [llength $loads]]
    attach [build_levels $port $loads {} [list $leaves] [list $clock_gate_buffer] $anchor] $output
    if {$leaves == 1} {
      lappend small_gates [load_item $pin]
    } else {
      lappend gate_items [load_item $pin]
    }
  }

  # Small gates, on buffers of their own for up to four gates each, sized further down
  if {$small_gates ne {}} {
    set count [expr {([llength $small_gates] + $::clock_fanout_min - 1) / $::clock_fanout_min}]
    set top [build_levels $port $small_gates {} [list $count] [list $clock_buffer]]
    dict lappend ::deeper_buffers $port {*}[lmap item $top {[lindex $item 0] getInst}]
    lappend gate_items {*}$top
  }

  # Spare gates
  # A spare gate stays where the floorplan fixed it and hangs where the design's gates hang, on the
  # feed buffers grouped with its neighbours. It drives its two flops directly, so they arrive
  # ahead of the gated registers by about a leaf buffer. Two buffer levels of their own brought
  # them within 0.05 ns of the gated mean, but their trunk wire to 41 gates spread over the die
  # took 0.43 mW of buffer power, above the spares' budget of 0.3 mW for everything.
  lappend gate_items {*}$spare_gates

  # Registers without a gate
  # A gate and its leaf buffers take longer than two buffer levels, so where a clock has gates its
  # free registers get three buffer levels of their own and hang beside the gates. That puts them
  # one buffer deeper than the gated registers, and the sizing below trims the difference.
  # The free registers are scattered over the die, so a leaf takes only four of them. With eight,
  # the leaf over the biquad's slot flops reached 0.152 ns at the typical corner even as buf_16.
  if {$gate_items ne {} && [dict size $registers] > 0} {
    set items [lmap iterm [dict values $registers] {load_item $iterm}]
    set leaves [expr {([llength $items] + $::clock_fanout_min - 1) / $::clock_fanout_min}]
    set top [build_levels $port $items {} [list $leaves [group_count $leaves] 1] [lrepeat 3 $clock_buffer]]
    dict set ::free_branches $port [[lindex $top 0 0] getInst]
    lappend gate_items {*}$top
    set registers {}
  }

  # The gates hang on buffers of their own
  if {$gate_items ne {}} {
    set feeds [group_count [llength $gate_items]]
    dict lappend joins 4 {*}[build_levels $port $gate_items {} [list $feeds] [list $clock_buffer]]
  }

  # Port tree, with one root buffer at the port
  set join_counts [dict map {level items} $joins {llength $items}]
  lassign [plan_tree [dict size $registers] $join_counts [tcl::mathfunc::max 2 {*}[dict keys $joins]]] depth counts
  set masters [lrepeat [llength $counts] $clock_buffer]
  lappend counts 1
  lappend masters $clock_root_buffer
  set box [[lindex [$net getBTerms] 0] getBBox]
  set anchor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
  set items [lmap iterm [dict values $registers] {load_item $iterm}]
  attach [build_levels $port $items $joins $counts $masters $anchor] $net
  puts "clock tree of $port: $depth levels, buffers per level from the registers up: $counts"
  return $srams
}

set clock_buffer_count 0
set free_branches {}
set deeper_buffers {}
set sram_macros {}
foreach port $clock_ports {
  set sram_macros [dict merge $sram_macros [build_clock_tree $port]]
}

# Antenna diodes on the clock nets
# Every SRAM input gets a diode in front of it and every register clock pin of a trunk net one
# beside it (flow/diodes.tcl). On the clock nets they go in here, so that every size and lead below
# is timed with their load. The two diodes at a delay macro's clock pins slow its clock by about
# 0.04 ns, a fifth of the lead window.
set sram_clock_diodes 0
dict for {macro entry} $sram_macros {
  foreach pin [dict get $entry pins] {
    incr sram_clock_diodes [pin_diode $block $pin]
  }
}
set trunk_diodes [clock_pin_diodes $block [trunk_nets]]
puts "antenna diodes: $sram_clock_diodes at SRAM clock pins, $trunk_diodes at register clock pins of trunk nets"
detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer sizes
# Every tree buffer takes the smallest size whose load pins stay within the slew targets at the
# typical and slow corners, from the leaves up, so that each buffer is sized on its loads' final
# input caps. SRAM clock buffers are sized for the lead further down.
proc worst_load_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach vertex [[sta_pin $iterm] vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 6]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A swap drops the estimated parasitics of the cell's nets, and the timer would then see them
# without wire, so both nets are estimated again at once.
proc swap_master {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Arrivals are read after one timing update for the whole list. After a swap, an update for
# every pin took 15 ms each, two minutes for the gated registers alone.
proc clock_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $arrival] == 0} {
    return ""
  }
  return [expr {[dict get [lindex [dict values $arrival] 0] slow] * 1e9}]
}

proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set times [lmap iterm $iterms {clock_arrival [sta_pin $iterm]}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set typical [sta::find_scene typ]
set slow [sta::find_scene slow]
set buffers {}
foreach net [clock_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]] && ![string match clkbuf_*_sram_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
}
set sizes {}
foreach inst [lreverse $buffers] {
  set net [clock_output_net $inst]
  foreach master $clock_buffer_sizes {
    swap_master $inst $master
    if {[worst_load_slew $net $typical] <= $clock_slew_typical && [worst_load_slew $net $slow] <= $clock_slew_slow} {
      break
    }
  }
  dict incr sizes $master
}
puts "clock buffer sizes: $sizes"
detailed_placement
estimate_parasitics -placement

# Gated and ungated arrival
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_cell $inst] && [clock_output_net $inst] ne "NULL"} {
      lappend found {*}[tree_registers [clock_output_net $inst]]
    } elseif {![[$inst getMaster] isBlock] && ![is_diode $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

# Registers of a port below the design's clock gates, the others, and the spare flops:
# {gated ungated spare}
proc gated_split {port} {
  set gated {}
  set ungated {}
  set spare {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_spare_gate $inst]} {
        lappend spare {*}[tree_registers [clock_output_net $inst]]
      } elseif {[is_clock_gate $inst]} {
        lappend gated {*}[tree_registers [clock_output_net $inst]]
      } elseif {[is_clock_cell $inst] && [clock_output_net $inst] ne "NULL"} {
        lappend pending [clock_output_net $inst]
      } elseif {![[$inst getMaster] isBlock] && ![is_diode $inst]} {
        lappend ungated $iterm
      }
    }
  }
  return [list $gated $ungated $spare]
}

# Free branch sizes
# The top and middle buffers of a branch take the pair of sizes that brings its registers' mean
# arrival nearest the gated mean, among those that keep every net of the branch within the leaf
# slew targets. Returns the two sizes and the number of middle buffers.
proc load_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_clock_cell [$iterm getInst]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc size_branch {tops registers gated_mean} {
  set middle {}
  set nets {}
  foreach top $tops {
    lappend nets [clock_output_net $top]
    foreach inst [load_buffers [clock_output_net $top]] {
      lappend middle $inst
      lappend nets [clock_output_net $inst] {*}[lmap leaf [load_buffers [clock_output_net $inst]] {clock_output_net $leaf}]
    }
  }
  set best {}
  foreach top_master $::clock_buffer_sizes {
    foreach inst $tops {
      swap_master $inst $top_master
    }
    foreach middle_master $::clock_buffer_sizes {
      foreach inst $middle {
        swap_master $inst $middle_master
      }
      set off [expr {abs([mean_arrival $registers] - $gated_mean)}]
      set sharp 1
      foreach net $nets {
        if {[worst_load_slew $net $::typical] > $::clock_slew_typical || [worst_load_slew $net $::slow] > $::clock_slew_slow} {
          set sharp 0
        }
      }
      if {$sharp && ($best eq {} || $off < [lindex $best 0])} {
        set best [list $off $top_master $middle_master]
      }
    }
  }
  if {$best eq {}} {
    set best [list {} [lindex $::clock_buffer_sizes end] [lindex $::clock_buffer_sizes end]]
  }
  lassign $best off top_master middle_master
  foreach inst $tops {
    swap_master $inst $top_master
  }
  foreach inst $middle {
    swap_master $inst $middle_master
  }
  return [list $top_master [llength $middle] $middle_master]
}

dict for {port top} $free_branches {
  lassign [gated_split $port] gated free
  lassign [size_branch [list $top] $free [mean_arrival $gated]] top_master count middle_master
  puts "free branch of $port: top $top_master, $count $middle_master below, [llength $free] registers"
}

# Buffers over small gates
# Each takes the size that brings the mean arrival of the registers below it nearest the gated
# mean, among those that keep its loads within the leaf slew targets.
dict for {port buffers} $deeper_buffers {
  set gated_mean [mean_arrival [lindex [gated_split $port] 0]]
  foreach inst $buffers {
    set net [clock_output_net $inst]
    set below [tree_registers $net]
    set best {}
    foreach master $clock_buffer_sizes {
      swap_master $inst $master
      set off [expr {abs([mean_arrival $below] - $gated_mean)}]
      if {[worst_load_slew $net $typical] <= $clock_slew_typical && [worst_load_slew $net $slow] <= $clock_slew_slow
          && ($best eq {} || $off < [lindex $best 0])} {
        set best [list $off $master]
      }
    }
    set master [expr {$best eq {} ? [lindex $clock_buffer_sizes end] : [lindex $best 1]}]
    swap_master $inst $master
    puts [format "%s over %d registers: %s, %.3f ns from the gated mean" [$inst getName] [llength $below] $master \
      [expr {[mean_arrival $below] - $gated_mean}]]
  }
}

set file [open $report w]
puts $file "stage $stage of $design\n\n== gated, ungated and spare registers, mean clock arrival at the slow corner (ns)"
foreach port $clock_ports {
  lassign [gated_split $port] gated ungated spare
  set parts {}
  foreach {label registers} [list gated $gated ungated $ungated spare $spare] {
    if {$registers ne {}} {
      lappend parts [format "%s %d: %.3f" $label [llength $registers] [mean_arrival $registers]]
    }
  }
  puts $file [format "%-8s %s" $port [join $parts {, }]]
}
close $file
detailed_placement
estimate_parasitics -placement

# SRAM clock lead
# The SRAM read leaves no room for a macro clock later than its capture flops, so each SRAM clock is
# planned to arrive 0.3 to 0.5 ns ahead of the mean of its own DOUT capture flops (useful skew).
# The tree builder of OpenROAD ignores latencies set on pins, so the lead is built into the tree:
# the SRAM's own buffer joined it three levels above the registers, and here takes the size whose
# lead comes closest to the middle of the window. Arrivals are taken at the slow corner, midway
# between the early and the late path, as the port budgets take them.
# The size moves the SRAM clock by 0.03 ns at most, because the buffer sits at the macro's pins.
# Where the lead stays above the window, or within 0.05 ns of its top, a buffer is put in front of
# the SRAM's own, and sized in the same way, up to two of them. A lead of 0.489 ns here came out at
# 0.520 ns on the final database (59b5a9b). Each stands halfway to its driver, because beside the macro's
# clock pin the capture flops' gate and leaves already crowd the trunk router, which left four
# nets there unrouted when the new buffers stood by the SRAM's own. Capture flops below a clock gate arrive late, so most macros
# take one or two.
# Lead, capture flops' arrival and SRAM clock arrival (ns)
proc sram_lead {macro} {
  set capture [mean_arrival [dict get $::sram_macros $macro capture]]
  set arrival [mean_arrival [dict get $::sram_macros $macro pins]]
  return [list [expr {$capture - $arrival}] $capture $arrival]
}

lassign $sram_clock_lead lead_low lead_high
set lead_target [expr {($lead_low + $lead_high) / 2}]
set lead_margin 0.05

proc size_sram_buffer {macro buffer} {
  set best {}
  foreach master $::sram_clock_sizes {
    swap_master $buffer $master
    set off [expr {abs([lindex [sram_lead $macro] 0] - $::lead_target)}]
    if {$best eq {} || $off < [lindex $best 0]} {
      set best [list $off $master]
    }
  }
  swap_master $buffer [lindex $best 1]
}

set file [open $report a]
puts $file "\n== SRAM clocks, slow corner (ns): lead over the mean of the DOUT capture flops, planned $lead_low to $lead_high"
dict for {macro entry} $sram_macros {
  if {[dict get $entry capture] eq {}} {
    continue
  }
  set front [dict get $entry buffer]
  size_sram_buffer $macro $front
  for {set chain 0} {$chain < 2 && [lindex [sram_lead $macro] 0] > $lead_high - $lead_margin} {incr chain} {
    set front [buffer_in_front $front $sram_clock_buffer [dict get $entry port] sram]
    size_sram_buffer $macro $front
  }
  dict set sram_macros $macro chain $chain
}
detailed_placement
estimate_parasitics -placement
dict for {macro entry} $sram_macros {
  if {[dict get $entry capture] eq {}} {
    continue
  }
  lassign [sram_lead $macro] lead capture arrival
  puts $file [format "%-26s clock %.3f, capture flops %.3f (%d), lead %.3f, %s, %d buffers in front" $macro \
    $arrival $capture [llength [dict get $entry capture]] $lead [[[dict get $entry buffer] getMaster] getName] \
    [dict get $sram_macros $macro chain]]
}
close $file

# Port budgets follow the tree
# With the tree built the SDC puts every port delay at the registers' mean clock arrival, so it
# is read again before any repair.
set ::clock_tree_built 1
read_constraints [lindex $timing_modes 0]

# scan_en and test_mode are constants in every mode. We free them for the repair so that the
# shift paths between scan flops get hold repair in this functional session too. Shift mode also
# bounds hold from each scan input to the first flop of its chain, at the registers' mean clock
# arrival, and the first flops of gated branches missed it by 0.1 ns; the same bound is added here.
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
set_input_delay {*}$core_reference -min 0.0 [get_ports $scan_in_port*]
set_input_delay {*}$apb_reference -min 0.0 -add_delay [get_ports $scan_in_port*]
estimate_parasitics -placement
set file [open $report a]
puts $file "\n== before repair"
foreach scene {slow fast} {
  puts $file [format "%s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $file

# Repair at both corners
# Setup is judged at the slow corner with the grade, hold at both, since the macros' input hold
# times are longest at the slow corner (up to 1.02 ns on data and mask). Setup is repaired with
# margin, because global-route parasitics read worse than these placement estimates.
set setup_margin 0.2
set hold_margin 0.05

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -verbose

# The setup repair can string single-fanout rebuffer cells into a pure delay line on a critical
# path (17 in a row, 2 ns, on a ready path). Buffers in such chains are taken out again.
proc load_insts {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return $loads
}
set chain {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads [load_insts $inst]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set after [expr {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]}]
  set before [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]
                    && [llength [load_insts [$driver getInst]]] == 1}]
  if {$after || $before} {
    lappend chain [$inst getName]
  }
}
if {$chain ne {}} {
  remove_buffers {*}$chain
  estimate_parasitics -placement
}
puts "rebuffer chains: [llength $chain] buffers removed"

# Input ports out of the hold repair (hold_port_nets)
hold_port_nets 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose

# The hold repair drives the SRAM inputs through slow delay cells, and each write data and mask
# bit runs along the macro row to four pins. Routed, those wires came out up to 60% slower than
# this placement estimate (0.95 ns against the macros' own limit of 0.6 ns), so slews are repaired
# again with a margin of 40% and no wire longer than 300 um. The faster edges undo some hold
# repair (-0.41 ns at the slow corner), which a second hold pass puts right.
hold_port_nets 0
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 300
hold_port_nets 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
puts "input ports whose nets and port buffer outputs are kept out of the hold repair: [hold_port_nets 0]"
detailed_placement
optimize_mirroring
check_placement -verbose

# Spare cells
# From here on no repair may size, buffer or remove a spare cell, since a metal-only change needs
# each of them where it stands. The spare logic cells and ties, and the nets that join only spare
# cells, are set dont_touch after this stage's repairs. The spare flops and gates stay free: their
# clock, scan and reset pins hang on design nets, and the resizer stops at a dont_touch load there
# (RSZ-3006 on a reset net, RSZ-3009 in hold repair with a spare flop's scan input as the only
# failing load). They drive the chains and the spare flops, so no repair removes them, and the
# final stage checks that every spare keeps its master.
set spare_count 0
set spare_nets {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} {
    continue
  }
  incr spare_count
  if {[$inst findITerm CLK] ne "NULL"} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inside 1
    foreach other [$net getITerms] {
      if {![string match $spare_prefix* [[$other getInst] getName]]} {
        set inside 0
      }
    }
    if {$inside} {
      $net setDoNotTouch 1
      dict set spare_nets [$net getName] 1
    }
  }
}
set file [open $report a]
puts $file "\n== spare cells: $spare_count, and [dict size $spare_nets] nets among them, set dont_touch but the spare flops and gates"
puts $file "antenna diodes: $sram_clock_diodes at SRAM clock pins, $trunk_diodes at register clock pins of trunk nets"
close $file

# Trunk rule
# Every clock net from the root to the last buffer before the flops keeps to Metal4 and Metal5 at
# double width and spacing. That includes a net that feeds a clock gate or buffer beside register
# clock pins. Only a net that feeds register and macro clock pins alone is a leaf, and is free.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $clock_trunk_layers {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {$clock_trunk_width_factor * [microns [$layer getWidth]]}]
  lappend spacings $name [expr {$clock_trunk_spacing_factor * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

set trunks [trunk_nets]
foreach net [clock_nets] {
  $net setSigType CLOCK
}
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set trunk [llength $trunks]
set leaves [expr {[llength [clock_nets]] - $trunk}]
puts "trunk rule on $trunk clock nets, $leaves leaf nets free"

# Stage database, reports and SDC
write_db $out_dir/$stage.odb
write_sdc -no_timestamp $out_dir/$stage.sdc
estimate_parasitics -placement
set file [open $report a]
puts $file "\n== after repair\nrebuffer chains: [llength $chain] buffers removed"
close $file
report_utilisation $report
set file [open $report a]
puts $file "trunk rule on $trunk clock nets, $leaves leaf nets free"
foreach scene {slow fast} {
  puts $file [format "%s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# Hold buffers, and those that drive an SRAM input
set hold 0
set at_macros 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold
  foreach load [load_insts $inst] {
    if {[[$load getMaster] isBlock]} {
      incr at_macros
      break
    }
  }
}
puts $file "hold buffers $hold, $at_macros of them at SRAM inputs"
close $file

# Clock arrival at the register clock pins, each clock at each corner (ns): the insertion delay is
# the mean, and the spread between first and last is the skew that the registers see. Clock
# gates are left out, since they are no sinks of the tree.
set file [open $report a]
puts $file "\n== clock arrival at register and macro clock pins (ns)"
dict for {clock pins} [::clock_arrival::latencies] {
  foreach kind {flops macros} {
    set times {}
    dict for {pin corners} $pins {
      if {([get_name [[$pin instance] cell]] in $macro_masters) != ($kind eq "macros")} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e9}]
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      puts $file [format "%-8s %-6s %-4s %5d pins: first %.3f, mean %.3f, last %.3f, spread %.3f" $clock $kind \
        $corner [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
}
puts $file "planned: clk_core insertion near 1.3 ns at the slow corner"

# Register clock pins' slew at the typical corner, where sign-off limits it
set worst {0.0 {}}
foreach pin [sta::all_registers -clock_pins] {
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $typical] max 0 6]
      if {[string is double -strict $slew] && $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
}
puts $file [format "register clock pins, worst slew at the typical corner: %.3f ns (%s)" {*}$worst]

# Port registers
# The port budgets count from each clock's mean arrival, so the registers on a path from an input
# or to an output are listed by their distance from it. The test ports take their functional
# values again for this, since through the reset bypass test_mode alone reaches every register.
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
set port_registers {}
set inputs [lmap port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} continue
  set pin
}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![[$path pin] is_top_level_port]} {
    dict set port_registers [get_full_name [[$path pin] instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts $file "\n== port registers, clock arrival against the mean of the clock's registers at the slow corner (ns)"
dict for {clock pins} [::clock_arrival::latencies $macro_masters] {
  set times [dict map {pin corners} $pins {expr {[dict get $corners slow] * 1e9}}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set offsets {}
  dict for {pin time} $times {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend offsets [list [expr {abs($time - $mean)}] $time [get_full_name $pin]]
    }
  }
  if {$offsets eq {}} {
    continue
  }
  lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] offset time name
  puts $file [format "%-8s %4d port registers, farthest %.3f from the mean %.3f (%s at %.3f)" $clock \
    [llength $offsets] $offset $mean $name $time]
}
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}

# Tree figures: cells from the port to each register and SRAM clock pin, fanout of each level,
# clock gates, drivers of a single load and cells by type
sta::worst_slack_cmd max
foreach port $clock_ports {
  set depths {registers {} macros {}}
  set fanouts {}
  set gates {}
  set gate_reach {}
  set spare_gates {}
  set sram_buffers {}
  set single {}
  set cells {}
  set arrivals {free {} gated {} spare {}}
  set diodes 0
  set pending [list [list [[$block findBTerm $port] getNet] 0 free]]
  while {$pending ne {}} {
    set pending [lassign $pending entry]
    lassign $entry net level branch
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_diode $inst]} {
        incr diodes
        continue
      }
      incr loads
      if {[is_clock_cell $inst] && [clock_output_net $inst] ne "NULL"} {
        set below [expr {$branch ne "free" ? $branch : [is_spare_gate $inst] ? "spare" : [is_clock_gate $inst] ? "gated" : "free"}]
        lappend pending [list [clock_output_net $inst] [expr {$level + 1}] $below]
        dict incr cells [[$inst getMaster] getName]
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend depths macros $level
      } else {
        dict lappend depths registers $level
        dict lappend arrivals $branch [clock_arrival [sta_pin $iterm]]
      }
    }
    if {$level == 0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set macros_only 1
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![is_diode [$iterm getInst]]} {
        set macros_only [expr {$macros_only && [[[$iterm getInst] getMaster] isBlock]}]
        lassign [$iterm getAvgXY] found x y
        set reach [expr {max($reach, [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
      }
    }
    if {[is_spare_gate $driver]} {
      dict lappend spare_gates $level $loads
    } elseif {[is_clock_gate $driver]} {
      dict lappend gates $level $loads
      dict lappend gate_reach $level $reach
    } elseif {$macros_only} {
      dict lappend sram_buffers $level $loads
    } else {
      dict lappend fanouts $level $loads
    }
    if {$loads == 1} {
      lappend single [$driver getName]
    }
  }
  puts $file "\n== $port tree: levels are cells (buffers and clock gates) from the port"
  foreach kind {registers macros} {
    set counts {}
    foreach level [dict get $depths $kind] {
      dict incr counts $level
    }
    if {$counts ne {}} {
      puts $file [format "%-9s by level: %s; deepest %d (planned at most %d)" $kind \
        [join [lmap level [lsort -integer [dict keys $counts]] {string cat $level: [dict get $counts $level]}] {, }] \
        [tcl::mathfunc::max {*}[dict keys $counts]] $clock_tree_max_levels]
    }
  }
  puts $file "planned: fanout $clock_fanout_min to $clock_fanout_max on every level, a single load only at an SRAM clock, a gate of seven registers or fewer, or a spare branch of one cluster"
  foreach {kind table} [list buffers $fanouts "clock gates" $gates "spare gates" $spare_gates "SRAM clock" $sram_buffers] {
    foreach level [lsort -integer [dict keys $table]] {
      set values [dict get $table $level]
      set line [format "level %d %-11s %4d, fanout %d to %d, mean %.1f" $level $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]]
      if {$kind eq "clock gates"} {
        append line [format ", loads within %.0f um of the gate" [tcl::mathfunc::max {*}[dict get $gate_reach $level]]]
      }
      puts $file $line
    }
  }
  puts $file "drivers of a single load: [llength $single] [lsort $single]"
  puts $file "antenna diodes on the tree, not counted as loads above: $diodes"
  foreach {branch label} {free "registers without a clock gate" gated "registers below clock gates" spare "spare flops below spare gates"} {
    set values [dict get $arrivals $branch]
    if {$values ne {}} {
      puts $file [format "%s: %d, mean arrival %.3f ns at the slow corner" $label [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  puts $file "cells: [join [lmap master [lsort [dict keys $cells]] {string cat $master " " [dict get $cells $master]}] {, }]"
}

puts $file "\n== SRAM clocks after repair, slow corner (ns): lead planned $lead_low to $lead_high"
dict for {macro entry} $sram_macros {
  if {[dict get $entry capture] eq {}} {
    continue
  }
  lassign [sram_lead $macro] lead capture arrival
  puts $file [format "%-26s clock %.3f, capture flops %.3f, lead %.3f%s" $macro $arrival $capture $lead \
    [expr {$lead < $lead_low || $lead > $lead_high ? ", outside the plan" : ""}]]
}

# With the early SRAM clocks the input setup shrinks and the input hold eases by the lead
puts $file "\n== SRAM paths: worst DOUT capture and input setup at the slow corner, input hold at both (ns)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells [$inst getName]]
  set figures {}
  foreach {label options} {
    read {-from $macro -path_delay max -scenes slow}
    "input setup" {-to $macro -path_delay max -scenes slow}
    "hold slow" {-to $macro -path_delay min -scenes slow}
    "hold fast" {-to $macro -path_delay min -scenes fast}
  } {
    set path [lindex [find_timing_paths {*}[subst $options] -group_path_count 1] 0]
    if {$path ne ""} {
      lappend figures [format "%s %.3f (%s)" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
  }
  puts $file "[$inst getName]: [join $figures {, }]"
}
close $file
tee -file $report -append -quiet {report_cell_usage}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3}
