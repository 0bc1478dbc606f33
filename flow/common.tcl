# Procedures shared by the stages

source flow/config.tcl
source flow/layer_rc.tcl
set_thread_count $num_threads
file mkdir $out_dir $report_dir

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_kit_lef {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_kit {} {
  read_kit_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Slow and fast corners in one session
proc read_kit_corners {} {
  define_corners slow fast
  read_kit_lef
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# The kit ships an RC fit of its extraction for OpenROAD; we read it rather than keep a copy.
proc set_kit_layer_rc {} {
  set file [open $::layer_rc_file]
  set rc {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
      dict set rc $layer $kind $value
    }
  }
  close $file

  # Resistance and capacitance go in one call, because a call with only a capacitance clears the
  # resistance. Set line by line, the estimate had no wire resistance at all, only its vias.
  dict for {layer values} $rc {
    if {[dict exists $values res] && [dict exists $values cap]} {
      set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
    }
  }
  foreach {use layers} [list -signal $::signal_rc_layers -clock $::clock_rc_layers] {
    set resistance 0.0
    set capacitance 0.0
    foreach layer $layers {
      if {![dict exists $rc $layer res] || ![dict exists $rc $layer cap]} {
        error "no RC of $layer in $::layer_rc_file"
      }
      set resistance [expr {$resistance + [dict get $rc $layer res] / [llength $layers]}]
      set capacitance [expr {$capacitance + [dict get $rc $layer cap] / [llength $layers]}]
    }
    set_wire_rc $use -resistance $resistance -capacitance $capacitance
  }

  # Global-route estimate
  # The kit's values read about 0.3 ns slow against the extracted layout of release 1.2, so the
  # routing layers take the fitted values. The placement estimate above keeps the kit's.
  dict for {layer values} $::estimate_layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach via $::estimate_via_layers {
    set_layer_rc -via $via -resistance $::estimate_via_resistance
  }
}

proc load_stage {odb} {
  read_kit
  read_db $odb
  set_kit_layer_rc
}

# One mode per session: OpenSTA accumulates constraints, and a second scene breaks the wire RC of
# this build, so other modes are timed in a session of their own.
proc read_constraints {mode} {
  if {[info exists ::session_mode] && $::session_mode ne $mode} {
    error "constraints of $::session_mode already read, not $mode"
  }
  set ::session_mode $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) slow
  read_sdc $::sdc_file
}

# Timing summary of one mode at the slow corner: WNS, TNS, the worst path of each group and the
# worst endpoints
proc report_mode_timing {report mode {paths 1}} {
  set file [open $report a]
  puts $file "\n== timing, mode $mode, slow corner with the grade derates"
  puts $file [format "setup WNS %.3f ns  TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  close $file
  if {$paths == 0} {
    return
  }
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}

proc report_utilisation {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      incr placed [$inst isPlaced]
    }
  }
  set die [$block getDieArea]
  set file [open $report a]
  puts $file [format "die %.2f x %.2f um, %.0f um2" [microns [$die dx]] [microns [$die dy]] \
    [expr {[microns [$die dx]] * [microns [$die dy]]}]]
  puts $file [format "core %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
  puts $file [format "standard cells %d, %.0f um2; macros %.0f um2" $cells $cell_area $macro_area]
  puts $file [format "utilisation %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {$placed == 0} {
    puts $file "No cell is placed yet and no net is buffered, so the timing below shows the netlist's fanouts only."
  }
  close $file
}

proc time_mode {stage mode} {
  set report $::report_dir/$stage.rpt
  read_constraints $mode
  estimate_parasitics -placement
  report_mode_timing $report $mode
  set suffix [expr {$mode eq [lindex $::timing_modes 0] ? "" : ".$mode"}]
  write_sdc -no_timestamp $::out_dir/$stage$suffix.sdc
}

# Database, utilisation and timing of a stage, each mode with the SDC it was timed with
proc finish_stage {stage} {
  write_db $::out_dir/$stage.odb
  set report $::report_dir/$stage.rpt
  set file [open $report w]
  puts $file "stage $stage of $::design"
  close $file
  report_utilisation $report
  time_mode $stage [lindex $::timing_modes 0]
  foreach mode [lrange $::timing_modes 1 end] {
    set script $::out_dir/$stage.$mode.tcl
    set file [open $script w]
    puts $file "source flow/common.tcl"
    puts $file "load_stage $::out_dir/$stage.odb"
    puts $file "time_mode $stage $mode"
    close $file
    exec openroad -exit -no_init $script >@ stdout 2>@ stderr
  }
}

# Picture of the placement: cells and macros, without the layers' shapes
proc write_layout_image {path} {
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend options -display_option [list Layers/[$layer getName] false]
  }
  save_image -resolution 3.5 {*}$options $path
}

# Input ports out of hold repair
# The nets from each input port through its port buffer to the first gates are kept out of the
# hold repair. A delay there slows every path from the port: one of 0.7 ns on src0_valid, for the
# hold of its own slot's hold registers, took the path to src1_ready to +0.124 ns, and kept off the
# port's own net it went onto the port buffer's output. Kept out of both, the delay goes after the
# first gate, on the branch of the registers that need it.
# The list is taken again at each call, because the repairs between the calls may replace a net.
proc hold_port_nets {kept} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] != !$kept} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
      continue
    }
    $net setDoNotTouch $kept
    $output setDoNotTouch $kept
    incr count
  }
  return $count
}
