# ==============================================================================
# shift.sdc : scan shift mode constraints of cht
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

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
# Scan shift is on, so every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]
set port_budget [expr {0.4 * $shift_period}]

# Chain 15 holds the cfg_clk registers and the other chains the clk registers.
set config_chain    15
set config_inputs   [concat [get_ports reg_* -filter "direction == input"]  [get_ports "scan_in\[$config_chain\]"]]
set config_outputs  [concat [get_ports reg_* -filter "direction == output"] [get_ports "scan_out\[$config_chain\]"]]
set core_inputs     [get_ports {bin_* guard_* dec_* stall scan_en}]
set core_outputs    [get_ports {mat_* phasor_*}]
for {set chain 0} {$chain < $config_chain} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_edge   -max $port_budget $core_inputs
set_input_delay  {*}$core_edge   -min 0            $core_inputs
set_output_delay {*}$core_edge   -max $port_budget $core_outputs
set_output_delay {*}$core_edge   -min 0            $core_outputs
set_input_delay  {*}$config_edge -max $port_budget $config_inputs
set_input_delay  {*}$config_edge -min 0            $config_inputs
set_output_delay {*}$config_edge -max $port_budget $config_outputs
set_output_delay {*}$config_edge -min 0            $config_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
set crossing_bound 1136

# Every path between clk and cfg_clk enters a two-stage synchronizer, or leaves a hold
# or snapshot register that stays stable while its synchronized request is pending.
# The bound of the functional mode is kept, and hold is not checked because the two
# shift clocks come from separate pins with no fixed phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n and cfg_rst_n are asserted at any time and released through a reset
# synchronizer in their own domain, so only the assertion is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
