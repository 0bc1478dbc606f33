# Named paths of the tree stage's database, read before routing
# Launch and capture of a stage-to-stage path part above the clock gates, so these paths lose
# common-path credit that release 1.2 had.

source flow/common.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "5_1_cts"}]
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "$report_dir/${stage}_paths.rpt"}]

read_kit_corners
read_db $out_dir/$stage.odb
set_kit_layer_rc
set ::clock_tree_built 1
read_constraints [lindex $timing_modes 0]
estimate_parasitics -placement

proc worst {kind pins scene} {
  if {$pins eq {}} {
    error "no pins for $kind"
  }
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -to $pins -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "no timed path for $kind"
  }
  set path [lindex $paths 0]
  list [expr {[$path slack] * 1e9}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set file [open $report w]
puts $file "paths of $stage, placement parasitics (ns)"

# Gate enables
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
puts $file [format "clock gates: %d" [llength $enables]]
lassign [worst setup $enables slow] slack from to
puts $file [format "gate enable setup, slow: %+.3f  %s -> %s" $slack $from $to]
lassign [worst hold $enables fast] slack from to
puts $file [format "gate enable hold, fast: %+.3f  %s -> %s" $slack $from $to]

# Source inputs to the ready registers
set block [ord::get_db_block]
foreach port {src0_ready src1_ready} {
  set ready_pins {}
  foreach bterm [$block getBTerms] {
    if {![string match $port* [$bterm getName]]} {
      continue
    }
    # through the port buffer to the register
    set net [$bterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [[$driver getMaster] isSequential]} {
      lappend ready_pins [get_pins "[$driver getName]/D"]
    }
  }
  lassign [worst setup $ready_pins slow] slack from to
  puts $file [format "%s registers setup, slow: %+.3f  %s -> %s" $port $slack $from $to]
}

# Biquad loop stages
# Stage B ends at y and its copies, stage A at each slot's s1 pair and at the early s1 pair.
proc data_pins {patterns} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend pins [get_pins "[$inst getName]/D"]
        break
      }
    }
  }
  return $pins
}
set stage_b [data_pins {u_biquad.bq_data* u_biquad.y_a1* u_biquad.y_a2*}]
set stage_a [data_pins {u_biquad.g_slot*s1_* u_biquad.s1_*_at3*}]
set a2_term [data_pins {u_biquad.g_slot*s2_*}]
foreach {label pins} [list "biquad stage B (y)" $stage_b "biquad stage A (s1)" $stage_a "biquad a2 term (s2)" $a2_term] {
  lassign [worst setup $pins slow] slack from to
  puts $file [format "%s setup, slow: %+.3f  %s -> %s" $label $slack $from $to]
}

# Macro input pins
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend macro_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach scene {slow fast} {
  lassign [worst hold $macro_inputs $scene] slack from to
  puts $file [format "macro input hold, %s: %+.3f  %s -> %s" $scene $slack $from $to]
}
close $file
puts [exec cat $report]
