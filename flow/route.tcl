# ==============================================================================
# route.tcl: global route, repair, detailed route, fill
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

load_stage_at_corners cts 1
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Signals and clocks stay on M7 and below; M8 and M9 carry the supply
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
file mkdir $pnr_dir/route
set start [clock seconds]
global_route -congestion_report_file $pnr_dir/route/congestion.rpt -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. scripts report_timing.tcl]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# Repairs that change nothing leave the routes as they are.
set start [clock seconds]
global_route -start_incremental
# The scan enable's tree is repaired too, free of its functional value
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin_pct -cap_margin $capacitance_margin_pct
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/route/congestion_repair.rpt
puts "route: repair took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. scripts report_timing.tcl]
report_design_area
puts "route: [llength [[ord::get_db_block] getInsts]] instances"
write_stage global_route
if {$global_route_only} {
  exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set start [clock seconds]
detailed_route \
  -output_drc           $pnr_dir/route/drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# The kit has no antenna rules, so the check finds nothing; it stays for
# the record of each run.
puts "route: [check_antennas -report_file $pnr_dir/route/antenna.rpt] antenna violations"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# Saved ahead of extraction, which drops the router's patches
write_stage route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] .. scripts report_timing.tcl]
