# Setup paths from the source ports of one stage's database, read before sign-off
source flow/common.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "5_1_cts"}]
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "$report_dir/${stage}_port_paths.rpt"}]

# Placed databases are read with ideal clocks, later ones with the tree's. A stage with a SPEF
# (PATHS_SPEF) is read on its extracted wires, any other on placement estimates.
load_stage $out_dir/$stage.odb
set propagated [expr {$stage ne "5_place"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints [lindex $timing_modes 0]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

set source_ports [get_ports {src0_* src1_*}]
if {$source_ports eq {}} {
  error "no source ports"
}
set file [open $report w]
puts $file [format "setup paths of %s at the slow corner, %s clocks, %s (ns)" $stage \
  [expr {$propagated ? "propagated" : "ideal"}] [expr {[info exists ::env(PATHS_SPEF)] ? "extracted wires" : "placement estimates"}]]
puts $file [format "worst setup slack of the design: %+.3f" [sta::worst_slack -max]]
close $file
report_checks -path_delay max -from $source_ports -group_path_count 12 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -from $source_ports -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $report
puts "port paths of $stage written to $report"
