# ==============================================================================
# eco1.tcl: functional ECO 1 on release 2.0's routed database
# ==============================================================================
# CHT_ECO1_STEP selects the step: edit (cells and wiring, placement and
# legalization, from the release database) or route (placement of the new
# cells with the release's fixed, repair of the new logic, legalization with
# the release's cells locked, then global and detailed route, from the edit
# step's database).

source [file join [file dirname [info script]] libraries.tcl]

set step         [setting_from_environment CHT_ECO1_STEP        edit]
set release_dir  [setting_from_environment CHT_ECO1_RELEASE_DIR build/pnr]
set changes_file [setting_from_environment CHT_ECO1_CHANGES     build/eco1/diff/changes.tcl]
set eco_dir      $pnr_dir

# A new clock gate has no tree below it: the ECO gives it the strongest gate
# cell and a clock buffer for each group of about this many registers
set eco_clock_gate   ICGx5_ASAP7_75t_R
set eco_clock_buffer BUFx16f_ASAP7_75t_SL
set eco_clock_group  26

# ------------------------------------------------------------------------------
# Database helpers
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
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: cell $name is not in the database"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc new_net_name {base} {
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9_.$]} $base _]
  set index 0
  set candidate $name
  while {[$block findNet $candidate] ne "NULL"} {
    set candidate ${name}_[incr index]
  }
  return $candidate
}

# Net on an output pin, made where the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [new_net_name eco1_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Net of a source in the old netlist's terms: a kept cell's output pin, an
# input port (behind its port buffer, where it has one) or a new cell's pin
proc source_net {source} {
  lassign $source kind name pin
  set block [ord::get_db_block]
  switch -- $kind {
    cell -
    new {
      return [output_net [find_pin [find_cell $name] $pin]]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco1: no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[find_pin $buffer Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco1: source $source is not understood"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ==============================================================================
# Step edit
# ==============================================================================
if {$step eq "edit"} {
  set pnr_dir $release_dir
  load_stage_at_corners final 1
  set pnr_dir $eco_dir
  set_dont_use $dont_use_cells
  set block [ord::get_db_block]
  set db    [ord::get_db]
  source $changes_file

  remove_fillers
  set cells_before [cell_states $block]
  set pins_before  [net_pins $block]
  set scan_enable  [[$block findBTerm $scan_enable_port] getNet]

  # ----------------------------------------------------------------------------
  # Removed registers leave their scan chains
  # ----------------------------------------------------------------------------
  foreach name $eco_removed_registers {
    set flop [find_cell $name]
    set scan_in_net [[find_pin $flop SI] getNet]
    foreach iterm [[[find_pin $flop QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $scan_in_net
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Removed cells
  # ----------------------------------------------------------------------------
  # A removed cell's input nets may feed nothing else afterwards; the sweep
  # below takes the repair and hold buffers that served only them.
  set sweep_nets {}
  set removed_names {}
  set removed 0
  set not_in_layout 0
  foreach name $eco_remove_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr not_in_layout
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend sweep_nets [[$iterm getNet] getName]
      }
    }
    lappend removed_names $name
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "eco1: $removed cells removed, $not_in_layout of the list restructured away by repair"

  # ----------------------------------------------------------------------------
  # New cells
  # ----------------------------------------------------------------------------
  set new_cells {}
  set new_registers {}
  set is_new [dict create]
  foreach entry $eco_add_cells {
    lassign $entry name master_name origin
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco1: no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco1: $name exists already"
    }
    # Brackets in a register's name are escaped, as the release's names have
    # them, so that the netlist, DEF and parasitics name the cell alike
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
    dict set is_new $name 1
    dict set is_new [$inst getName] 1
    if {$origin eq "register"} {
      lappend new_registers $inst
    }
  }

  # ----------------------------------------------------------------------------
  # Connections
  # ----------------------------------------------------------------------------
  set rewired 0
  foreach entry $eco_nets {
    lassign $entry source sinks
    set net [source_net $source]
    foreach sink $sinks {
      lassign $sink kind name pin
      if {$kind eq "port"} {
        error "eco1: output port $name changes its driver, which this script does not handle"
      }
      set iterm [find_pin [find_cell $name] $pin]
      if {$kind eq "cell"} {
        if {[$iterm getNet] ne "NULL"} {
          lappend sweep_nets [[$iterm getNet] getName]
        }
        $iterm disconnect
        incr rewired
      }
      $iterm connect $net
    }
  }
  puts "eco1: [llength $new_cells] cells added, [llength $new_registers] of them registers, $rewired kept inputs rewired"

  # ----------------------------------------------------------------------------
  # Sweep of dead logic
  # ----------------------------------------------------------------------------
  # A combinational cell whose outputs drive nothing goes, and its inputs are
  # looked at in turn.
  set swept 0
  while {[llength $sweep_nets] > 0} {
    set name [lindex $sweep_nets end]
    set sweep_nets [lrange $sweep_nets 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      if {[is_sequential $driver]} {
        continue
      }
      set used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net &&
            [llength [[$iterm getNet] getITerms]] > 1} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          lappend sweep_nets [[$iterm getNet] getName]
        }
      }
      lappend removed_names [$driver getName]
      odb::dbInst_destroy $driver
      incr swept
    }
    odb::dbNet_destroy $net
  }
  puts "eco1: $swept cells swept that drove nothing once the changed logic was out"

  # ----------------------------------------------------------------------------
  # Places of the new cells
  # ----------------------------------------------------------------------------
  # Each new cell starts at the mean of the kept cells on its nets, then of
  # all its neighbours, so that chains of new cells settle between their ends.
  set positions [dict create]
  foreach inst $new_cells {
    dict set positions [$inst getName] {}
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $positions $name]} {
            set place [dict get $positions $name]
            if {$place eq {}} {
              continue
            }
          } else {
            set place [centre $neighbour]
          }
          incr sum_x [lindex $place 0]
          incr sum_y [lindex $place 1]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Clocks and scan chains of the new registers
  # ----------------------------------------------------------------------------
  # A new clock pin joins the leaf net of the nearest old register that the
  # new netlist clocks from the same net; no tree is built. A new register
  # enters the chain just ahead of the nearest scan flop on that leaf net,
  # which keeps each chain on one clock.
  set clock_pins [dict create]
  foreach entry $eco_clock_pins {
    lassign $entry name pin group
    dict set clock_pins $name $pin $group
  }
  dict for {name pins} $clock_pins {
    set inst [find_cell $name]
    set place [dict get $positions [$inst getName]]
    if {$place eq {}} {
      error "eco1: $name has no connection to place it by"
    }
    dict for {pin group} $pins {
      set best "NULL"
      set best_distance 0
      foreach member $group {
        set other [$block findInst $member]
        if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} {
          continue
        }
        set span [distance $place [centre $other]]
        if {$best eq "NULL" || $span < $best_distance} {
          set best $other
          set best_distance $span
        }
      }
      if {$best eq "NULL"} {
        error "eco1: no scan flop of the clock group of $name/$pin is in the database"
      }
      set clock_net [[find_pin $best CLK] getNet]
      [find_pin $inst $pin] connect $clock_net
      puts "eco1: $name/$pin on [$clock_net getName], as [$best getName]"
    }
  }

  foreach flop $new_registers {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set clock_net [[find_pin $flop CLK] getNet]
    set place [dict get $positions [$flop getName]]
    set next "NULL"
    set next_distance 0
    # Behind a new clock gate no old flop shares the net, so the search goes
    # up through the gates to the first net that has one, on the same clock.
    set search_net $clock_net
    for {set level 0} {$level < 4} {incr level} {
      set found 0
      set gate "NULL"
      foreach iterm [$search_net getITerms] {
        set other [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$other getMaster] getName]]} {
          set gate $other
        } elseif {[string match SDFH* [[$other getMaster] getName]] && ![dict exists $is_new [$other getName]]} {
          set found 1
        }
      }
      if {$found || $gate eq "NULL"} {
        break
      }
      set search_net [[find_pin $gate CLK] getNet]
    }
    foreach iterm [$search_net getITerms] {
      set other [$iterm getInst]
      if {$other eq $flop || ![string match SDFH* [[$other getMaster] getName]] ||
          [dict exists $is_new [$other getName]]} {
        continue
      }
      set span [distance $place [centre $other]]
      if {$next eq "NULL" || $span < $next_distance} {
        set next $other
        set next_distance $span
      }
    }
    if {$next eq "NULL"} {
      error "eco1: no scan flop shares the clock net of [$flop getName]"
    }
    set next_si [find_pin $next SI]
    set chain_net [$next_si getNet]
    [find_pin $flop SI] connect $chain_net
    [find_pin $flop SE] connect [[find_pin $next SE] getNet]
    set out_net [output_net [find_pin $flop QN]]
    $next_si disconnect
    $next_si connect $out_net
    puts "eco1: [$flop getName] stitched ahead of [$next getName]"
  }

  # ----------------------------------------------------------------------------
  # Legalization with every other cell locked
  # ----------------------------------------------------------------------------
  foreach inst $new_cells {
    set place [dict get $positions [$inst getName]]
    if {$place eq {}} {
      error "eco1: [$inst getName] is connected to nothing"
    }
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  puts "eco1: legalization moved [llength $moved] cells of the release"
  foreach name [lrange $moved 0 19] {
    puts "eco1:   moved $name"
  }
  set placement_span 0
  foreach inst $new_cells {
    set span [distance [dict get $positions [$inst getName]] [lrange [$inst getLocation] 0 1]]
    set placement_span [expr {max($placement_span, $span)}]
  }
  puts [format "eco1: new cells legalized at most %.2f um from their mean places" \
    [expr {$placement_span / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]

  # ----------------------------------------------------------------------------
  # Checks and save
  # ----------------------------------------------------------------------------
  # Every input of a signal cell must have a driver
  set open_inputs {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {[dict exists $is_new [$inst getName]]} {
          lappend open_inputs [$inst getName]/[[$iterm getMTerm] getName]
        }
        continue
      }
      set driven [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend open_inputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_inputs] > 0} {
    error "eco1: [llength $open_inputs] inputs without a driver, first [lrange $open_inputs 0 4]"
  }
  global_connect
  check_supply_pins

  set touched {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
    }
  }
  write_stage edit
  # Names of the removed cells, for the frozen check's exceptions
  set handle [open $pnr_dir/edit/removed_cells.txt w]
  puts $handle [join $removed_names \n]
  close $handle
  set handle [open $pnr_dir/edit/release_cells.txt w]
  puts $handle [join [dict keys $cells_before] \n]
  close $handle
  set handle [open $pnr_dir/edit/touched_nets.txt w]
  puts $handle [join $touched \n]
  close $handle
  puts "eco1: edit saved, [llength $touched] nets with changed pins"
  exit
}

# ==============================================================================
# Step route
# ==============================================================================
load_stage_at_corners edit 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set handle [open $pnr_dir/edit/touched_nets.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

set release_cells [dict create]
set handle [open $pnr_dir/edit/release_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set release_cells $name 1
}
close $handle

# Places of the release's cells as the edit step left them, which no later
# step may change
set release_places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    dict set release_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

proc is_release {inst} {
  global release_cells
  return [expr {[dict exists $release_cells [$inst getName]] || [[$inst getMaster] isBlock]}]
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# The edit step put each new cell at the mean of its connections; cells of a
# new datapath that mostly reach each other land in heaps there, so the placer
# spreads them over the free sites near their nets while every cell of the
# release stays fixed. A new clock gate has no tree below it: it takes the
# strongest gate cell, placed among its registers.
set new_cells {}
set fixed {}
foreach inst [$block getInsts] {
  if {[is_release $inst]} {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  } else {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    $inst swapMaster [[ord::get_db] findMaster $eco_clock_gate]
    puts "eco1: new clock gate [$inst getName] to $eco_clock_gate for its $sinks registers"
  }
}
global_placement -incremental -skip_io -density $placement_density
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
puts "eco1: [llength $new_cells] new cells placed among [llength $fixed] fixed ones"

# A new clock gate is fed one level up the tree, from the net that drives the
# leaf buffer it was put on, and its registers are split by place into groups
# behind a clock buffer each, so that they are clocked with the registers of
# the release's leaves (clock skew limit of the specification)
foreach inst $new_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clk_pin  [$inst findITerm CLK]
  set leaf_net [$clk_pin getNet]
  set upper_net "NULL"
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set upper_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$upper_net eq "NULL"} {
    error "eco1: the clock net [$leaf_net getName] of [$inst getName] has no buffer to climb"
  }
  $clk_pin disconnect
  $clk_pin connect $upper_net
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set sinks  [lsort -real -index 0 $sinks]
  set groups [expr {max(1, int(ceil([llength $sinks] / double($eco_clock_group))))}]
  set size   [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set name   [$inst getName]_clkbuf_$group
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_buffer] $name]
    set leaf   [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gclk
    [$buffer findITerm Y] connect $leaf
    set x 0
    set y 0
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach sink $members {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $leaf
      set place [[$iterm getInst] getLocation]
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    $buffer setLocation [expr {int($x / [llength $members])}] [expr {int($y / [llength $members])}]
    $buffer setPlacementStatus PLACED
  }
  $gclk setSigType CLOCK
  puts "eco1: [$inst getName] fed from [$upper_net getName], its [llength $sinks] registers behind $groups clock buffers"
}
set fixed {}
foreach inst [$block getInsts] {
  if {[is_release $inst] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
write_stage place

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------
# Timed on global routes of the new placement. The release's cells are held,
# so that repair sizes and buffers the new logic only; buffers may still go on
# any net.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $pnr_dir/place_congestion.rpt
estimate_parasitics -global_routing
puts [format "eco1: on global routes before repair worst setup %.1f ps, worst hold %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

set cells_before [cell_states $block]
set held_before {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_before $inst
  } elseif {[is_release $inst]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin_pct -cap_margin $capacitance_margin_pct
set_case_analysis 0 [get_ports $scan_enable_port]
# The repair moves no cell, since it may not move the release's, and leaves
# the clock tree alone
repair_timing -setup -setup_margin $setup_margin_ps -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps -skip_cell_moves -skip_placing_again
global_route -end_incremental -congestion_report_file $pnr_dir/repair_congestion.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $held_before {
  $inst setDoNotTouch 1
}
puts [format "eco1: on global routes after repair worst setup %.1f ps, worst hold %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# Only new and repaired cells move: the release's cells are fixed while they
# are legalized, and a release cell that moved anyway stops the step
set changed_cells 0
set fixed {}
foreach inst [$block getInsts] {
  if {[is_release $inst]} {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  } else {
    incr changed_cells
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_release $inst] && [dict exists $release_places $name] &&
      [dict get $release_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts "eco1: $changed_cells new, repaired or resized cells legalized, [llength $moved] cells of the release moved by repair"

# Repair moves some cells that it may not resize; those of the release go back
# to their places, fixed, and the new cells are legalized around them again
if {[llength $moved] > 0} {
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_release $inst]} {
      continue
    }
    if {[dict exists $release_places $name]} {
      set place [dict get $release_places $name]
      $inst setLocation [lindex $place 0] [lindex $place 1]
      $inst setOrient [lindex $place 2]
    }
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_release $inst] && [dict exists $release_places $name] &&
        [dict get $release_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  puts "eco1: cells of the release put back and the new ones legalized again, [llength $moved] still moved"
  # The legalizer can still trade places between release cells where new cells
  # crowd them: those go back once more, without legalizing, and the check of
  # the placement below judges the result
  set restored {}
  foreach name $moved {
    set inst  [$block findInst $name]
    set place [dict get $release_places $name]
    puts "eco1:   $name at [$inst getLocation] [$inst getOrient] back to $place"
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setOrient [lindex $place 2]
    lappend restored $inst
  }
  # New cells on the places given back are moved off them, and legalized
  # again with every cell of the release fixed
  set shift [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[is_release $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach other $restored {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "eco1:   [$inst getName] moved off [$other getName]"
        $inst setLocation [$box xMin] [expr {[$box yMin] + $shift}]
        break
      }
    }
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[is_release $inst] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_release $inst] && [dict exists $release_places $name] &&
        [dict get $release_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  check_placement -verbose
  if {[llength $moved] > 0} {
    error "eco1: cells of the release moved, first [lrange $moved 0 4]"
  }
}
write_stage repair

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# Every signal and clock net is routed again on the unchanged placement of the
# release's cells: the router's incremental mode on the changed nets alone
# left tens of thousands of violations (run 022), where a whole route of the
# placed layout closes in well under a minute.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set start [clock seconds]
global_route -congestion_report_file $pnr_dir/route_congestion.rpt
detailed_route \
  -output_drc           $pnr_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose 1
puts "eco1: route took [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] .. scripts report_timing.tcl]
