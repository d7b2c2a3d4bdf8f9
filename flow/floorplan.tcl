# ==============================================================================
# floorplan.tcl: outline, south SRAM row, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_views
read_verilog $netlist
link_design $design
read_constraints
check_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The die is a setting and the core follows from its margins. The core must
# hold a whole number of sites and rows, and the SRAM row with its channels
# and a last channel at the east end.
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_area   [expr {$core_width * $core_height}]

foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "floorplan: no site $site_name in the libraries"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach {length step unit} [list $core_width $site_width sites $core_height $row_height rows] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error "floorplan: core side of $length um is not a whole number of $unit of $step um"
  }
}

set sram_master_db [$db findMaster $sram_master]
set sram_width  [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set row_span    [expr {[llength $sram_order] * ($sram_width + $sram_pin_channel) + $sram_pin_channel}]
if {$row_span > $core_width} {
  error [format "floorplan: the SRAM row needs %.3f um, the core is %.3f um wide" $row_span $core_width]
}

set aspect [expr {$core_height / $core_width}]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error "floorplan: aspect ratio [format %.3f $aspect] is outside $aspect_min to $aspect_max"
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2), aspect %.3f" \
  $die_width $die_height $core_width $core_height $core_area $aspect]

# ------------------------------------------------------------------------------
# Fit of the netlist
# ------------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, since placement swaps them
# in before it spreads the cells.
set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQN?x([1-4])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Placement, the clock tree, hold repair and taps add to the cells, so the
# cells grown by that share and the SRAMs must stay within the limit.
set grown_area [expr {$cell_area * (1.0 + $placement_growth) + $macro_area}]
puts [format "floorplan: cells %.1f um2 (flops as scan twins), SRAMs %.1f um2" $cell_area $macro_area]
puts [format "floorplan: utilization %.1f%% cells alone, %.1f%% with SRAMs, %.1f%% with %.0f%% growth, limit %.0f%%" \
  [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $grown_area / $core_area}] [expr {100 * $placement_growth}] [expr {100 * $max_utilization}]]
if {$grown_area > $max_utilization * $core_area} {
  error [format "floorplan: cells do not fit: %.1f um2 x %.2f + %.1f um2 of SRAMs = %.1f um2, %.1f%% of the %.1f um2 core, over the limit of %.0f%%" \
    $cell_area [expr {1.0 + $placement_growth}] $macro_area $grown_area \
    [expr {100 * $grown_area / $core_area}] $core_area [expr {100 * $max_utilization}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# SRAM row on the south edge
# ------------------------------------------------------------------------------
# Pins are on the SRAM's west edge, so each SRAM sits east of its own channel.
set placed_srams {}
set index 0
foreach pattern $sram_order {
  set matches {}
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: [llength $matches] SRAMs match $pattern"
  }
  set inst [lindex $matches 0]
  set x [expr {$core_llx + $sram_pin_channel + $index * ($sram_width + $sram_pin_channel)}]
  set x [expr {round($x / $site_width) * $site_width}]
  $inst setOrient $sram_orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($core_lly * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend placed_srams $inst
  puts [format "floorplan: %-40s at (%.3f, %.3f) %s" [$inst getName] $x $core_lly $sram_orientation]
  incr index
}
if {[llength $placed_srams] != [llength $srams]} {
  error "floorplan: [llength $srams] SRAMs in the netlist, [llength $placed_srams] placed"
}
check_macros

# Keep-outs: a hard strip north and east of each SRAM, over the rows that the
# taps cut away, and a soft one over the pin channel. Global placement keeps
# logic out of the channel, and legalization still puts the hold buffers of
# the SRAM inputs there.
foreach inst $placed_srams {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo_x [expr {round($sram_halo_x * $dbu)}]
  set halo_n [expr {round($sram_halo_north * $dbu)}]
  set channel [expr {round($sram_pin_channel * $dbu)}]
  odb::dbBlockage_create $block [expr {$x0 - $halo_x}] $y1 [expr {$x1 + $halo_x}] [expr {$y1 + $halo_n}]
  odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $halo_x}] $y1
  set channel_blockage [odb::dbBlockage_create $block [expr {$x0 - $channel}] $y0 $x0 $y1]
  $channel_blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each pin goes where the written order puts it. West and east pins stay above
# the SRAM row and its keep-out, and every pin stays 2 um inside the core's
# extent along its edge.
set side_low [expr {$core_lly + $sram_height + $sram_halo_north + 2.0}]
set edge_range [dict create \
  west  [list $side_low [expr {$core_ury - 2.0}]] \
  east  [list $side_low [expr {$core_ury - 2.0}]] \
  north [list [expr {$core_llx + 2.0}] [expr {$core_urx - 2.0}]]]
set pin_layers [dict create]
foreach {edge layer pitch} $pin_edges {
  dict set pin_layers $edge $layer
}

set planned [dict create]
foreach {edge name position} [pin_plan] {
  lassign [dict get $edge_range $edge] low high
  if {$position < $low || $position > $high} {
    error [format "floorplan: pin %s at %.3f um lies outside %.3f to %.3f um of the %s edge" \
      $name $position $low $high $edge]
  }
  switch $edge {
    west  { set location [list [expr {$pin_depth / 2}] $position] }
    east  { set location [list [expr {$die_width - $pin_depth / 2}] $position] }
    north { set location [list $position [expr {$die_height - $pin_depth / 2}]] }
  }
  set size [list $pin_depth $pin_width]
  if {$edge eq "north"} {
    set size [list $pin_width $pin_depth]
  }
  place_pin -pin_name $name -layer [dict get $pin_layers $edge] -location $location -pin_size $size \
    -force_to_die_boundary
  dict set planned $name $location
}

# Every port is in the order, and no pin was moved off its place
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $planned $name]} {
    error "floorplan: port $name is not in the pin order"
  }
  set box [$bterm getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach placed $centre wanted [dict get $planned $name] {
    if {abs($placed - $wanted) > 0.0005} {
      error "floorplan: pin $name placed at {$centre}, not at its place {[dict get $planned $name]}"
    }
  }
}
puts "floorplan: [dict size $planned] pins placed in the written order"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $sram_halo_x \
  -halo_width_y   $sram_halo_north

# Short rows beside the SRAMs: a row segment left without any tap or endcap
# gets one at its west end, since the kit's reach of 30 um covers it whole.
set tap_db    [$db findMaster $tap_master]
set tap_width [$tap_db getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_db} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taps {}
  if {[dict exists $taps_by_row $y]} {
    set taps [dict get $taps_by_row $y]
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  set inside {}
  foreach x $taps {
    if {$x >= $x0 && $x < $x1} {
      lappend inside $x
    }
  }
  if {[llength $inside] == 0 && $x1 - $x0 >= $tap_width && $x1 - $x0 <= 2 * $tap_distance * $dbu} {
    set tap [odb::dbInst_create $block $tap_db TAP_SHORT_ROW_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x0 $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "floorplan: $added taps added in short rows"

write_stage floorplan
