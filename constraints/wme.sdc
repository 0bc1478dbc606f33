# wme constraints for the func, shift and capture modes

# Mode, from sign-off or the flow
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
    error "SIGNOFF_MODE is $sdc_mode, not func, shift or capture"
}

# Clocks
set core_period [expr {$sdc_mode eq "shift" ? 50.0 : 6.667}]
set apb_period [expr {$sdc_mode eq "shift" ? 50.0 : 20.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]

# Test pins
set test_mode_value [expr {$sdc_mode eq "func" ? 0 : 1}]
set scan_en_value [expr {$sdc_mode eq "shift" ? 1 : 0}]
# test_mode and scan_en are static within each mode. test_mode bypasses the reset
# synchronisers, and scan_en selects the scan inputs and opens the clock gates.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# Drive, and 20 fF on every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Long-life grade
source [file join [file dirname [info script]] grade.tcl]

# Reference for the port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival pclk]

# Source streams, west edge
set source_inputs [get_ports -filter "direction == input" src*]
set source_outputs [get_ports -filter "direction == output" src*]
set_input_delay {*}$core_reference -max 3.3 $source_inputs
set_input_delay {*}$core_reference -min 0.0 $source_inputs
set_output_delay {*}$core_reference -max 3.3 $source_outputs
set_output_delay {*}$core_reference -min 0.0 $source_outputs

# Math stream, east edge
set_output_delay {*}$core_reference -max 3.0 [get_ports math*]
set_output_delay {*}$core_reference -min 0.0 [get_ports math*]

# APB, north edge
set apb_inputs [get_ports -filter "direction == input" apb*]
set apb_outputs [get_ports -filter "direction == output" apb*]
set_input_delay {*}$apb_reference -max 9.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 9.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Scan chains, north edge
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_reference -max 9.0 [get_ports scan_in*]
    set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$core_reference -max 9.0 [get_ports scan_out*]
    set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

    # The tester shifts on both clock pins at once, and chains of pclk flops end on the same
    # ports, so the chain ports are timed against pclk too.
    set_input_delay {*}$apb_reference -max 9.0 -add_delay [get_ports scan_in*]
    set_input_delay {*}$apb_reference -min 0.0 -add_delay [get_ports scan_in*]
    set_output_delay {*}$apb_reference -max 9.0 -add_delay [get_ports scan_out*]
    set_output_delay {*}$apb_reference -min 0.0 -add_delay [get_ports scan_out*]
} else {
    # With scan_en low no flop takes its scan input and the tester samples no scan_out, so the
    # chain ports have no clock in these modes. They are bounded rather than cut, because a port
    # with neither a delay nor a bound would count as unconstrained.
    set_max_delay 9.0 -from [get_ports scan_in*]
    set_max_delay 9.0 -to [get_ports scan_out*]
}

# Resets
# rst_core_n and presetn are asserted asynchronously and released through their reset
# synchronisers, or by the tester with the clocks stopped in test modes, so they have no clock.
# Their delay to every reset pin is bounded to 5 ns instead, which keeps an edge within one
# clk_core cycle even where test_mode lets the pins drive every flop, and removal is not checked.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Crossings between clk_core and pclk
# The clocks are asynchronous. Control crosses through two-flop synchronisers and data is held
# stable by the request and acknowledge handshake, so each crossing is bounded to one clk_core
# period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
