# ==============================================================================
# cts_trial.tcl: clock tree trial on the placed design
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

load_stage detail_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_routing_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um; M5, where the tree runs, has 19
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree builder's macro tree
# ------------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers. Their clock pins are taken off here and joined to the
# register tree once it stands.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Level balancing gives gated and free flops the same number of cells above
# them; the depth of the gates themselves is reported below.
set start [clock seconds]
clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -sink_clustering_enable \
  -balance_levels
puts "cts_trial: tree took [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM hangs, through a buffer beside its pin, on the net of the free
# tree (no clock gate above) that brings it nearest the median register
# arrival, out of the nets closest to it. More buffers follow while it is
# still early by more than the tolerance.
proc free_tree_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[regexp {^(SDFH|DFF|ICG)} $name]} {
        set feeds_sinks 1
      }
    }
    if {$feeds_sinks} {
      lappend nets $net
    }
  }
  return $nets
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "cts_trial: register clock arrivals %.1f to %.1f ps, median %.1f ps" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $target]

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [$db findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
  lassign $entry inst root_net
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set candidates {}
  foreach net [free_tree_nets $root_net] {
    lassign [driver_location $net] x y
    lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  if {[llength $candidates] == 0} {
    error "cts_trial: no free tree net for [$inst getName]"
  }
  set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$sram_clock_candidates - 1}]]

  # First buffer beside the SRAM's pin, fed from the nearest candidates in turn
  set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_clock_buffer_0]
  set net [odb::dbNet_create $block [$inst getName]_clock_0]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - round($sram_halo_x * $dbu) - [$buffer_master getWidth]}] \
    [expr {$pin_y - ($pin_y % round(0.27 * $dbu))}]
  $buffer setPlacementStatus PLACED
  set best ""
  foreach candidate $candidates {
    lassign $candidate tree_net distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tree_net
    estimate_parasitics -placement
    set arrival [pin_arrival [$inst getName]/clk]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $candidate $miss $arrival]
    }
  }
  lassign [lindex $best 0] tree_net distance
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tree_net

  # Further buffers in series while the SRAM is still early
  set buffers 1
  set source $net
  estimate_parasitics -placement
  set arrival [pin_arrival [$inst getName]/clk]
  while {$arrival < $target - $sram_clock_tolerance_ps && $buffers < $sram_clock_buffers_max} {
    set next [odb::dbInst_create $block $buffer_master [$inst getName]_clock_buffer_$buffers]
    set net [odb::dbNet_create $block [$inst getName]_clock_$buffers]
    $net setSigType CLOCK
    $pin disconnect
    [$next findITerm A] connect $source
    [$next findITerm Y] connect $net
    $pin connect $net
    set location [$buffer getLocation]
    $next setLocation [lindex $location 0] [expr {[lindex $location 1] + $buffers * round(0.27 * $dbu)}]
    $next setPlacementStatus PLACED
    set source $net
    incr buffers
    estimate_parasitics -placement
    set arrival [pin_arrival [$inst getName]/clk]
  }
  puts [format "cts_trial: %-40s from %s (%.1f um) through %d buffers, clocked at %.1f ps" \
    [$inst getName] [$tree_net getName] [expr {$distance / double($dbu)}] $buffers $arrival]
}

# Depth of clock gates and flops: cells between the clock port and the pin
proc clock_depth {net} {
  set depth 0
  while {[llength [$net getBTerms]] == 0 && $depth < 32} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
    incr depth
  }
  return $depth
}

foreach kind {ICG SDFH} {
  set histogram [dict create]
  foreach inst [$block getInsts] {
    if {[string match $kind* [[$inst getMaster] getName]]} {
      dict incr histogram [clock_depth [[$inst findITerm CLK] getNet]]
    }
  }
  foreach depth [lsort -integer [dict keys $histogram]] {
    puts "cts_trial: [format %5d [dict get $histogram $depth]] $kind cells $depth cells below the clock port"
  }
}

global_connect
detailed_placement
check_placement
write_stage cts_trial
write_sdc $pnr_dir/cts_trial/$design.sdc

source [file join [file dirname [info script]] .. scripts clock_skew.tcl]
