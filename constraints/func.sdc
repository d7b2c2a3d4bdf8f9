# ==============================================================================
# func.sdc : functional mode constraints of cht
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The core clock runs at 880 MHz (1,136 ps). A build of the 1,000 MHz speed
# grade (specification, section 15) sets CHT_CORE_PERIOD_PS in the environment;
# every other figure here is the same at both grades.
if {[info exists ::env(CHT_CORE_PERIOD_PS)] && $::env(CHT_CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CHT_CORE_PERIOD_PS)
} else {
    set core_period 1136
}
set config_period 9090

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set clock_ports [get_ports {clk cfg_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4.0 [all_outputs]
set_load 4.0 [all_inputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
# Five percent on every cell and net, early and late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macro has a typical view only, so it is derated by ten percent at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift is off in functional mode, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# West edge, clk
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

set bin_ports   [get_ports {bin_* guard_*}]
set dec_ports   [get_ports dec_*]
set stall_port  [get_ports stall]

set_input_delay {*}$core_edge -max 450 $bin_ports
set_input_delay {*}$core_edge -min 0   $bin_ports
set_input_delay {*}$core_edge -max 400 $dec_ports
set_input_delay {*}$core_edge -min 0   $dec_ports
set_input_delay {*}$core_edge -max 620 $stall_port
set_input_delay {*}$core_edge -min 0   $stall_port

# ------------------------------------------------------------------------------
# East edge, clk
# ------------------------------------------------------------------------------
set east_ports [get_ports {mat_* phasor_*}]

set_output_delay {*}$core_edge -max 500 $east_ports
set_output_delay {*}$core_edge -min 0   $east_ports

# ------------------------------------------------------------------------------
# North edge register port, cfg_clk
# ------------------------------------------------------------------------------
set register_inputs  [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]

set_input_delay  {*}$config_edge -max 4000 $register_inputs
set_input_delay  {*}$config_edge -min 0    $register_inputs
set_output_delay {*}$config_edge -max 4000 $register_outputs
set_output_delay {*}$config_edge -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chain 15 holds the cfg_clk registers and the other chains the clk registers.
set config_chain    15
set core_scan_in    [get_ports scan_en]
set core_scan_out   {}
for {set chain 0} {$chain < $config_chain} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set config_scan_in  [get_ports "scan_in\[$config_chain\]"]
set config_scan_out [get_ports "scan_out\[$config_chain\]"]

set core_scan_budget   [expr {0.4 * $core_period}]
set config_scan_budget [expr {0.4 * $config_period}]

set_input_delay  {*}$core_edge   -max $core_scan_budget   $core_scan_in
set_input_delay  {*}$core_edge   -min 0                   $core_scan_in
set_output_delay {*}$core_edge   -max $core_scan_budget   $core_scan_out
set_output_delay {*}$core_edge   -min 0                   $core_scan_out
set_input_delay  {*}$config_edge -max $config_scan_budget $config_scan_in
set_input_delay  {*}$config_edge -min 0                   $config_scan_in
set_output_delay {*}$config_edge -max $config_scan_budget $config_scan_out
set_output_delay {*}$config_edge -min 0                   $config_scan_out

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Every path between clk and cfg_clk enters a two-stage synchronizer, or leaves a hold
# or snapshot register that stays stable while its synchronized request is pending.
# Setup is bounded by one core period so that data settles before the request is seen,
# and hold is not checked because the capture edge has no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n and cfg_rst_n are asserted at any time and released through a reset
# synchronizer in their own domain, so only the assertion is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
