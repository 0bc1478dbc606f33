# Clock insertion, skew, gating and SRAM clock lead at each corner, and utilisation: openroad -no_init -exit scripts/clock_report.tcl

source flow/common.tcl

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$out_dir/6_final.odb"}]
set floorplan_database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$out_dir/2_floorplan.odb"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$report_dir/clock_report.rpt"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]
set mode [lindex $timing_modes 0]
set corners {slow fast}

if {$corner eq "" && !$self_test} {
  file delete $report
}
foreach file [list $database $floorplan_database $sdc_file {*}$slow_libs {*}$fast_libs] {
  if {![file readable $file]} {
    puts "ERROR missing file $file"
    exit 2
  }
}

# One corner per session
# The SDC takes its derates from the corner's role, and the grade's late derate belongs to the
# slow corner only, so each corner is timed in a session of its own, as sign-off does.
if {$corner ne ""} {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $database
  set_kit_layer_rc
  set block [ord::get_db_block]

  # Parasitics: the final stage's SPEF of this corner where it lies beside the database, else an
  # extraction of the routed wires scaled as the final stage scales it, else placement estimates
  set spef [file rootname $database].$corner.spef
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[file readable $spef]} {
    read_spef $spef
    set parasitics "read from [file tail $spef]"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal $report.$corner.nominal.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set file [open $report.$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    unset text
    read_spef $report.$corner.spef
    file delete $nominal $report.$corner.spef
    set parasitics "extracted here from the routed wires, capacitance times $scale"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $corner
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Arrival of the active edge at every register and macro clock pin, midway between the early and
  # the late path, as the port budgets take it
  set arrivals [::clock_arrival::latencies]
  set clocked {}
  set file [open $report.$corner w]
  puts $file "parasitics $corner $parasitics"
  dict for {clock pins} $arrivals {
    set times {registers {} macros {} all {}}
    dict for {pin by_corner} $pins {
      dict set clocked [get_full_name $pin] 1
      set time [expr {[lindex [dict values $by_corner] 0] * 1e9}]
      set kind [expr {[get_name [[$pin instance] cell]] in $macro_masters ? "macros" : "registers"}]
      dict lappend times $kind $time
      dict lappend times all $time
    }
    dict for {kind values} $times {
      if {$values eq {}} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $file [format "row %s %s %s %d %.3f %.3f %.3f %.3f" $clock $corner $kind [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
  }

  # SRAM clock lead
  # The capture flops of a macro are the registers on its DOUT nets, reached through buffers,
  # inverters and delay cells only, since the hold repair may have put some between them.
  set pin_times {}
  dict for {clock pins} $arrivals {
    dict for {pin by_corner} $pins {
      dict lappend pin_times [[sta::sta_to_db_inst [$pin instance]] getName] $clock [lindex [dict values $by_corner] 0]
    }
  }
  set register_arrival [dict map {name values} $pin_times {
    set times [lmap {clock time} $values {set time}]
    list [lindex $values 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![dict exists $register_arrival [$inst getName]]} {
      continue
    }
    lassign [dict get $register_arrival [$inst getName]] clock clock_time
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    set capture {}
    while {$pending ne {}} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || $load eq $inst} {
          continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[dict exists $register_arrival [$load getName]] && [lindex [dict get $register_arrival [$load getName]] 0] eq $clock} {
          dict set capture [$load getName] [lindex [dict get $register_arrival [$load getName]] 1]
        }
      }
    }
    if {[dict size $capture] > 0} {
      set mean [expr {[tcl::mathop::+ {*}[dict values $capture]] / [dict size $capture]}]
      puts $file [format "lead %s %s %.3f %.3f %d %.3f" [$inst getName] $corner [expr {$clock_time * 1e9}] \
        [expr {$mean * 1e9}] [dict size $capture] [expr {($mean - $clock_time) * 1e9}]]
    }
  }

  # Gating and depth
  # Levels count the buffers, inverters and clock gates from the port to a register. Spare gates
  # and their flops are counted apart from the design's.
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set gate_flops {}
    set levels {}
    set times {0 {} 1 {} spare {}}
    set pending [list [list [$bterm getNet] 0 {}]]
    while {$pending ne {}} {
      set pending [lassign $pending entry]
      lassign $entry net level gate
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
          set below $gate
          if {[string match *gcp* $master] && [string match $spare_prefix* [$load getName]]} {
            set below spare
          } elseif {[string match *gcp* $master]} {
            set below [$load getName]
            dict set gate_flops $below 0
          }
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$level + 1}] $below]
            }
          }
        } elseif {[dict exists $register_arrival [$load getName]] && ![[$load getMaster] isBlock]} {
          dict incr levels $level
          if {$gate eq "spare"} {
            dict lappend times spare [lindex [dict get $register_arrival [$load getName]] 1]
            continue
          }
          if {$gate ne ""} {
            dict incr gate_flops $gate
          }
          dict lappend times [expr {$gate ne ""}] [lindex [dict get $register_arrival [$load getName]] 1]
        }
      }
    }
    set means [lmap gated {1 0 spare} {
      set values [dict get $times $gated]
      expr {$values eq {} ? "-" : [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]]}
    }]
    puts $file [format "gating %s %s %d %d %d %d %d %s %s %s {%s}" $port $corner [llength [dict get $times 1]] \
      [llength [dict get $times 0]] [llength [dict get $times spare]] [dict size $gate_flops] \
      [expr {[dict size $gate_flops] ? [tcl::mathfunc::max {*}[dict values $gate_flops]] : 0}] {*}$means \
      [join [lmap level [lsort -integer [dict keys $levels]] {string cat $level: [dict get $levels $level]}] {, }]]
  }

  # Register clock pins that no clock reaches; clock gates are no sinks
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne "" && ![dict exists $clocked [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts $file "unclocked $corner [llength $unclocked] [lrange $unclocked 0 4]"
  close $file
  exit 0
}

# Utilisation: standard cells and macros over the core, fill and decap cells left out
proc utilisation {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set value [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  odb::dbDatabase_destroy $db
  return $value
}

# Clock ports that drive register or macro pins directly have no tree
proc untreed_ports {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set found {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend found "$port (no such port)"
      continue
    }
    set sinks 0
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *gcp* [$master getName]])} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend found "$port ($sinks sinks on the port net)"
    }
  }
  odb::dbDatabase_destroy $db
  return $found
}

proc macro_names {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

# Self-test
# Two broken copies must each fail for their own fault. In one, a register's clock pin is cut. In
# the other, the buffer at one SRAM's clock pins becomes a delay cell, which takes about 0.5 ns out
# of its lead at the slow corner. Both keep the final stage's parasitics.
proc run_broken {scratch name fault expected} {
  set status [catch {exec env SELF_TEST=0 LAYOUT_DB=$scratch/$name.odb FLOORPLAN_DB=$::floorplan_database \
    CLOCK_REPORT=$scratch/$name.rpt openroad -threads $::num_threads -no_init -exit scripts/clock_report.tcl 2>@1} output]
  if {!$status} {
    puts "FAIL self-test: the report passed a copy with $fault"
    exit 1
  }
  if {![string match $expected $output]} {
    puts $output
    puts "FAIL self-test: the report failed on the copy with $fault, but not for it"
    exit 1
  }
  puts "the report rejected a copy with $fault"
}

if {$self_test} {
  set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "$out_dir/clock-report-bad"}]
  file delete -force $scratch
  file mkdir $scratch
  read_db $database
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [[$inst getMaster] isSequential] && ![string match *gcp* [[$inst getMaster] getName]]
        && ![string match $spare_prefix* [$inst getName]]} {
      set net [$pin getNet]
      $pin disconnect
      write_db $scratch/cut.odb
      $pin connect $net
      set cut [$inst getName]/CLK
      break
    }
  }
  set slowed ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal] || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set slowed [$inst getName]
        break
      }
    }
    if {$slowed ne ""} {
      break
    }
  }
  if {$slowed eq ""} {
    puts "FAIL self-test: no SRAM clock pin is driven by a buffer"
    exit 1
  }
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  write_db $scratch/lead.odb
  foreach name {cut lead} {
    foreach corner $corners {
      if {[file readable [file rootname $database].$corner.spef]} {
        file link -symbolic $scratch/$name.$corner.spef [file normalize [file rootname $database].$corner.spef]
      }
    }
  }
  run_broken $scratch cut "$cut cut from its clock" "*ERROR 1 register clock pins have no clock*"
  run_broken $scratch lead "a delay cell for [$buffer getName] at the clock of $slowed" "*ERROR SRAM $slowed clock lead*"
  puts "PASS self-test: the report rejected both broken copies"
  exit 0
}

# Both corners
file mkdir [file dirname $report]
foreach corner $corners {
  file delete $report.$corner
  set status [catch {exec env CLOCK_CORNER=$corner LAYOUT_DB=$database FLOORPLAN_DB=$floorplan_database \
    CLOCK_REPORT=$report openroad -threads $num_threads -no_init -exit scripts/clock_report.tcl \
    > $report.$corner.log 2>@1} message]
  if {$status || ![file readable $report.$corner]} {
    puts "ERROR the $corner corner session failed ($message), see $report.$corner.log"
    exit 2
  }
}

set rows {}
set leads {}
set gating {}
set notes {}
set problems {}
foreach corner $corners {
  set file [open $report.$corner]
  foreach line [split [read $file] "\n"] {
    switch [lindex $line 0] {
      row {
        lappend rows [lrange $line 1 end]
      }
      parasitics {
        lappend notes "[lindex $line 1] corner: [lrange $line 2 end]"
      }
      lead {
        lappend leads [lrange $line 1 end]
      }
      gating {
        lappend gating [lrange $line 1 end]
      }
      unclocked {
        if {[lindex $line 2] > 0} {
          lappend problems "[lindex $line 2] register clock pins have no clock at the [lindex $line 1] corner, such as [join [lrange $line 3 end] {, }]"
        }
      }
    }
  }
  close $file
  file delete $report.$corner $report.$corner.log
}
foreach port [untreed_ports $database] {
  lappend problems "clock port $port: the tree is not built"
}
foreach clock $clock_ports {
  if {[lsearch -index 0 $rows $clock] < 0} {
    lappend problems "$clock reaches no register"
  }
}
lassign $sram_clock_lead lead_low lead_high
set slow_leads [lsearch -all -inline -index 1 $leads slow]
set macros [macro_names $database]
if {[llength $slow_leads] != [llength $macros]} {
  lappend problems "[llength $slow_leads] of [llength $macros] SRAM macros have capture flops with a clock lead at the slow corner"
}
foreach lead $slow_leads {
  lassign $lead macro corner clock capture count value
  if {$value < $lead_low || $value > $lead_high} {
    lappend problems [format "SRAM %s clock lead %.3f ns at the slow corner, outside %s to %s ns" $macro $value $lead_low $lead_high]
  }
}

set file [open $report w]
puts $file "Clocks and utilisation of $design in $database"
puts $file "Mode $mode. Each register and macro clock pin's arrival is taken midway between its early and late path,\nwith the corner's derates. The insertion delay is the mean and the skew the spread from first to last."
foreach note $notes {
  puts $file "Parasitics at the $note."
}
puts $file [format "\nutilisation floorplan %.2f %% final %.2f %% (standard cells and macros over the core, without fill)" \
  [utilisation $floorplan_database] [utilisation $database]]
puts $file [format "\n%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks pins "min ns" "mean ns" "max ns" "skew ns"]
foreach row [lsort -index 0 $rows] {
  puts $file [format "%-10s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}

puts $file "\nSRAM clock lead: the mean arrival of the DOUT capture flops less the macro's clock arrival (ns),"
puts $file "checked against $lead_low to $lead_high ns at the slow corner"
puts $file [format "%-26s %-6s %8s %8s %6s %8s" macro corner clock capture flops lead]
foreach lead [lsort -index 0 $leads] {
  puts $file [format "%-26s %-6s %8.3f %8.3f %6d %8.3f" {*}$lead]
}

puts $file "\nClock gating: registers below a clock gate, spare flops, gates and the most registers on one gate,"
puts $file "mean arrival of gated, free and spare registers (ns), and levels (cells from the port: registers)"
puts $file [format "%-10s %-6s %6s %6s %7s %6s %6s %8s %8s %8s %8s  %s" clock corner gated free share spare gates \
  largest "gated ns" "free ns" "spare ns" levels]
foreach row [lsort -index 0 $gating] {
  lassign $row clock corner gated free spare gates largest gated_mean free_mean spare_mean levels
  puts $file [format "%-10s %-6s %6d %6d %6.1f%% %6d %6d %8d %8s %8s %8s  %s" $clock $corner $gated $free \
    [expr {100.0 * $gated / max(1, $gated + $free)}] $spare $gates $largest $gated_mean $free_mean $spare_mean $levels]
}
foreach problem $problems {
  puts $file "ERROR $problem"
  puts "ERROR $problem"
}
close $file
puts "report: $report"
exit [expr {$problems eq {} ? 0 : 1}]
