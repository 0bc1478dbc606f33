# Filler cells, final database, netlist, DEF, and timing of every mode on extracted parasitics

source flow/common.tcl
set stage 6_final
set report $report_dir/$stage.rpt
set modes {func capture shift}

# The first session builds the views and times the main mode, and then starts one session for each
# other mode, because constraints of two modes don't mix in one session.
set mode [expr {[info exists ::env(FINAL_MODE)] ? $::env(FINAL_MODE) : ""}]

define_corners slow fast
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

if {$mode eq ""} {
  set mode [lindex $modes 0]
  read_db $out_dir/5_4_eco.odb
  set file [open $report w]
  puts $file "stage $stage of $design"
  close $file
  report_utilisation $report

  # Fillers
  # Plain fill cells only, because the kit's decap cells break M1.b beside routed wires.
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
      incr count
    }
  }
  set file [open $report a]
  puts $file "filler cells $count, not counted above"
  close $file

  # Spare cells as the floorplan made them
  # Repairs may not size or remove a spare, and the spare flops are not dont_touch, so every cluster
  # must still hold each logic master of the list as often as it lists it.
  set held {}
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
      dict set clusters $cluster 1
      dict incr held "$cluster [[$inst getMaster] getName]"
    }
  }
  if {[dict size $clusters] == 0} {
    error "no spare cells in the final database"
  }
  foreach cluster [dict keys $clusters] {
    dict for {master count} $spare_cells {
      set found [expr {[dict exists $held "$cluster $master"] ? [dict get $held "$cluster $master"] : 0}]
      if {$found != $count} {
        error "spare cluster $cluster holds $found $master, $count wanted"
      }
    }
  }
  set file [open $report a]
  puts $file "spare clusters [dict size $clusters], each with its [dict size $spare_cells] logic masters"
  close $file

  # Final views
  # The database and DEF are written ahead of extraction, which drops the router's patches.
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  write_verilog -remove_cells $fillers $out_dir/$stage.v

  # Clock trunk wiring by layer, as handed off
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_nets [sta::find_net [$net getName]]
    }
  }
  set trunk_csv $report_dir/${stage}_clock_trunk.csv
  report_wire_length -net $trunk_nets -detailed_route -verbose -file $trunk_csv
  set lengths {}
  set file [open $trunk_csv]
  gets $file header
  set columns [lrange $header 5 end]
  while {[gets $file line] >= 0} {
    foreach column $columns value [lrange $line 5 end] {
      dict incr lengths [regsub {_wl$} $column {}] [expr {round($value)}]
    }
  }
  close $file
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set file [open $report a]
  puts $file "\n== clock trunk wiring, [llength $trunk_nets] nets, $total um"
  dict for {layer length} $lengths {
    puts $file [format "%-10s %8d um %6.2f %%" $layer $length [expr {100.0 * $length / max($total, 1)}]]
  }
  close $file

  # Parasitics of each corner
  # The kit's extraction rules are nominal. We scale their capacitance by the spread of the kit's
  # other rule sets, up 12% for the slow corner and down 12% for the fast one.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out_dir/$stage.nominal.spef
  set file [open $out_dir/$stage.nominal.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $out_dir/$stage.$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
  unset text
} else {
  read_db $out_dir/$stage.odb
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$stage.$corner.spef
}

# Timing
set ::clock_tree_built 1
read_constraints $mode
set suffix [expr {$mode eq [lindex $modes 0] ? "" : ".$mode"}]
write_sdc -no_timestamp $out_dir/$stage$suffix.sdc
set file [open $report a]
puts $file "\n== mode $mode, extracted parasitics"
foreach scene {slow fast} {
  puts $file [format "%s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $file
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format end}
if {$suffix ne ""} {
  exit
}

# Clock arrival at the register clock pins, each clock at each corner (ns): the insertion delay is
# the mean, and the spread between first and last is the skew that the registers see.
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
close $file
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3}
foreach other [lrange $modes 1 end] {
  exec env FINAL_MODE=$other openroad -threads $num_threads -no_init -exit flow/finish.tcl >@ stdout 2>@ stderr
}
