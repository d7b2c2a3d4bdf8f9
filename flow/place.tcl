# ==============================================================================
# place.tcl: scan swap, global placement, chains, repair, legalization
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_routing_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------
swap_scan_flops
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set start [clock seconds]
global_placement -timing_driven -density $placement_density
puts "place: global placement took [expr {[clock seconds] - $start}] s"
write_stage global_place

# ------------------------------------------------------------------------------
# Scan chains and the scan enable tree
# ------------------------------------------------------------------------------
stitch_scan_chains
global_connect
check_constraints
write_stage scan

# The scan enable reaches every flop; the fanout limit has repair build it a
# buffer tree by location, and it splits the stall net alike.
set_max_fanout $max_fanout [current_design]

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
set start [clock seconds]
estimate_parasitics -placement
repair_design
puts "place: repair took [expr {[clock seconds] - $start}] s"
write_stage repair

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
set scan_enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
puts "place: scan enable port drives [llength [get_pins -of_objects $scan_enable_net -filter direction==input]] pins"
puts "place: [llength [[ord::get_db_block] getInsts]] instances placed"

# Static drop estimate at default activity, fed over the M9 straps as the
# block's pins; the SRAMs draw the power that the specification assumes.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power_w
  }
}
report_power
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
write_stage detail_place

# ------------------------------------------------------------------------------
# Picture of the placed design
# ------------------------------------------------------------------------------
# The picture is drawn from the DEF in a session of its own, with no display.
set ::env(CHT_PICTURE_DEF)   $pnr_dir/detail_place/$design.def
set ::env(CHT_PICTURE_STEM)  $pnr_dir/detail_place/$design
set ::env(QT_QPA_PLATFORM)   offscreen
exec openroad -no_splash -exit [file join [file dirname [info script]] picture.tcl] \
  >& $pnr_dir/detail_place/picture.log
