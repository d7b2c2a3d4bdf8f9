# ==============================================================================
# eco.tcl: timing repair on the routed design, reroute of touched nets
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

load_stage_at_corners $eco_source_stage 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] .. scripts report_timing.tcl]

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

# Limits are counted with the scan enable free, as in shift mode
unset_case_analysis [get_ports $scan_enable_port]
set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports $scan_enable_port]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps over both corners, %d slew or load misses" \
  $setup_slack $hold_slack $limit_count]
if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_count == 0} {
  puts "eco: nothing to repair, the routed design is saved unchanged"
  write_stage eco
  exit
}

# ------------------------------------------------------------------------------
# Snapshot of cells and nets
# ------------------------------------------------------------------------------
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_before [cell_states $block]
set pins_before  [net_pins $block]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_route -start_incremental
if {$limit_count > 0} {
  # The scan enable's tree is repaired too, free of its functional value
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $slew_margin_pct -cap_margin $capacitance_margin_pct
  set_case_analysis 0 [get_ports $scan_enable_port]
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin_ps
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin_ps
}

# Only new and resized cells move: the others are locked while they are legalized
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed_cells] new or resized cells"

# ------------------------------------------------------------------------------
# Wires of touched nets
# ------------------------------------------------------------------------------
# A net whose pins changed, or whose cells moved, loses its wires and is
# routed again.
set touched [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $pnr_dir/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
set start [clock seconds]
detailed_route \
  -output_drc           $pnr_dir/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] .. scripts report_timing.tcl]
