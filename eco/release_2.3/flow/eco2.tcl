# ==============================================================================
# eco2.tcl: ECO 2, spare cells on release 2.1's routed database
# ==============================================================================
# Puts the clusters of spare cells of the specification, section 13, into
# release 2.1's final database without moving, removing or resizing any of
# its cells or touching any of its wires:
#   step place: the free sites by query, each cluster's cells on the free
#     sites nearest to its aim (scripts/spare_plan.py), legalization of the
#     spares alone with every cell of the release locked, the tie cells and
#     tie nets;
#   step ties: in a scratch design read from the step place's DEF, every
#     routed net of the release made special, its wires special wires that
#     the router can neither move nor reroute, and the tie nets routed alone;
#     a spare whose pin the held wires shut in moves to the next free site;
#   step route: the step place's database with the spares' final places and
#     the tie nets' wires of the step ties, encoded again, then fill.
# The frozen finish (flow/finish.tcl) then reads the step route.

source [file join [file dirname [info script]] libraries.tcl]

set step        [setting_from_environment CHT_ECO2_STEP        place]
set release_dir [setting_from_environment CHT_ECO2_RELEASE_DIR build/eco1/pnr]
set plan_file   [setting_from_environment CHT_ECO2_PLAN        build/eco2/plan/spare_plan.tcl]
set eco_dir     $pnr_dir

# ------------------------------------------------------------------------------
# One cluster (specification, section 13.2): kind, cell, count, tie, and the
# inputs that the tie drives. The spares are of the release's main threshold
# (RVT); the tie cells are the cluster's own.
# ------------------------------------------------------------------------------
set spare_mix {
  sdff  SDFHx1_ASAP7_75t_R   2  lo  {D SI SE CLK}
  inv   INVx2_ASAP7_75t_R    2  lo  {A}
  nand  NAND2x1_ASAP7_75t_R  1  hi  {A B}
  nor   NOR2x1_ASAP7_75t_R   1  lo  {A B}
  aoi   AOI21x1_ASAP7_75t_R  1  hi  {A1 A2 B}
  oai   OAI21x1_ASAP7_75t_R  1  lo  {A1 A2 B}
  xor   XOR2x1_ASAP7_75t_R   1  lo  {A B}
  xnor  XNOR2x1_ASAP7_75t_R  1  hi  {A B}
  mux   AO22x1_ASAP7_75t_R   1  hi  {A1 A2 B1 B2}
  buf   BUFx4_ASAP7_75t_R    1  lo  {A}
}
set tie_cells {
  hi  TIEHIx1_ASAP7_75t_R  H
  lo  TIELOx1_ASAP7_75t_R  L
}
# Tie wiring stays on M2 and M3 (the cells' pins are on M1), so that the
# frozen check holds every wire from M4 up unchanged
set tie_layers M2-M3

# How far around a cluster's aim its cells look for free sites, rows above
# and below and um to either side: the first window that has room serves
set search_windows {
  10  8.0
  20 15.0
  40 25.0
}

# Moves of a spare whose pin the held wires shut in, at most
set access_moves_max 60

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco2: no master $name"
  }
  return $master
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}


# ------------------------------------------------------------------------------
# Free sites by query: the rows' spans less every placed cell and every
# placement blockage (the SRAM halos and, soft, their pin channels). A span is
# {y x_from x_to orient row_origin}, in database units.
# ------------------------------------------------------------------------------
# Wire shapes of signal and clock nets on the given layers (regular or
# special wires; supplies left out, since the cells are drawn for their rails),
# as {layer xMin yMin xMax yMax}; a via counts on each of its metal layers.
proc wire_boxes {block layers} {
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set names [list [[$shape getTechLayer] getName]]
        }
        foreach name $names {
          if {$name in $layers} {
            lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set names [list [[$sbox getTechLayer] getName]]
        }
        foreach name $names {
          if {$name in $layers} {
            lappend boxes [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
  }
  return $boxes
}

# A site is free where no cell or placement blockage stands and, since a
# spare's pins and inner shapes lie on M1 and M2, no wire of those layers
# crosses the row inside its rails (widened by the spacing below on each side)
set wire_layers_under_cells {M1 M2}
set wire_clearance 54
set rail_clearance 20

proc free_spans {block} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set segments {}
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    dict set taken [$box yMin] {}
  }
  # Rows are indexed by their lower edge; a cell or blockage takes every row
  # that it overlaps
  set boxes {}
  foreach inst [$block getInsts] {
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set y_first [lindex [lsort -integer [dict keys $taken]] 0]
  set wire_count 0
  foreach wire_box [wire_boxes $block $::wire_layers_under_cells] {
    lassign $wire_box layer x0 y0 x1 y1
    set y [expr {$y_first + (($y0 - $y_first) / $row_height) * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
      if {$y1 > $y + $::rail_clearance && $y0 < $y + $row_height - $::rail_clearance && [dict exists $taken $y]} {
        dict lappend taken $y [list [expr {$x0 - $::wire_clearance}] [expr {$x1 + $::wire_clearance}]]
        incr wire_count
      }
    }
  }
  puts "eco2: $wire_count pieces of wire on $::wire_layers_under_cells cross rows between their rails"
  foreach box $boxes {
    set y0 [$box yMin]
    set y1 [$box yMax]
    set y [expr {$y_first + (($y0 - $y_first) / $row_height) * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
      if {$y + $row_height > $y0 && [dict exists $taken $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set free {}
  foreach segment $segments {
    lassign $segment y x0 x1 orient
    set cursor $x0
    foreach span [lsort -integer -index 0 [dict get $taken $y]] {
      lassign $span a b
      if {$b <= $cursor || $a >= $x1} {
        set cursor [expr {max($cursor, min($b, $x1))}]
        continue
      }
      if {$a > $cursor} {
        lappend free [list $y $cursor [expr {min($a, $x1)}] $orient $x0]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    if {$cursor < $x1} {
      lappend free [list $y $cursor $x1 $orient $x0]
    }
  }
  return $free
}

# The site nearest to an aim, in the first search window that has room for
# the width, as {index x y orient} of the free span; {} where none has room
proc nearest_site {free width aim_x aim_y} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {search_rows search_x_um} $::search_windows {
    set best {}
    set best_distance {}
    set index -1
    foreach span $free {
      incr index
      lassign $span y a b orient origin
      if {abs($y + $row_height / 2 - $aim_y) > $search_rows * $row_height ||
          $b < $aim_x - $search_x_um * 1000 || $a > $aim_x + $search_x_um * 1000} {
        continue
      }
      set first [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last  [expr {$origin + (($b - $width - $origin) / $site_width) * $site_width}]
      if {$b - $width < $origin || $last < $first} {
        continue
      }
      set want [expr {$aim_x - $width / 2}]
      set x [expr {$origin + round(double($want - $origin) / $site_width) * $site_width}]
      set x [expr {max($first, min($x, $last))}]
      set distance [expr {abs($x + $width / 2 - $aim_x) + abs($y + $row_height / 2 - $aim_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $index $x $y $orient]
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return {}
}

# The free spans once a cell of this width takes the site
proc take_site {free site width} {
  lassign $site index x y orient
  lassign [lindex $free $index] span_y a b span_orient origin
  return [lreplace $free $index $index \
            [list $y $a $x $orient $origin] [list $y [expr {$x + $width}] $b $orient $origin]]
}

# ==============================================================================
# Step sites
# ==============================================================================
# The free spans of release 2.1's final layout, for scripts/spare_plan.py
if {$step eq "sites"} {
  set pnr_dir $release_dir
  load_stage_at_corners final 1
  set pnr_dir $eco_dir
  set block [ord::get_db_block]
  remove_fillers
  set free [free_spans $block]
  file mkdir $pnr_dir/sites
  set handle [open $pnr_dir/sites/free_spans.txt w]
  puts $handle "# y x_from x_to orient row_origin (database units), from flow/eco2.tcl step sites"
  foreach span $free {
    puts $handle $span
  }
  close $handle
  puts "eco2: [llength $free] free spans written"
  exit
}

# ==============================================================================
# Step place
# ==============================================================================
if {$step eq "place"} {
  set pnr_dir $release_dir
  load_stage_at_corners final 1
  set pnr_dir $eco_dir
  set block [ord::get_db_block]
  source $plan_file

  # The release's fillers leave; every other cell stays where it is
  remove_fillers
  set release_states [cell_states $block]
  set free [free_spans $block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set free_sites 0
  foreach span $free {
    lassign $span y a b orient origin
    incr free_sites [expr {max(0, ($b - ($origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width)) / $site_width)}]
  }
  puts "eco2: [llength $free] free spans, $free_sites free sites, [llength [$block getBlockages]] placement blockages kept clear"

  # ----------------------------------------------------------------------------
  # Clusters: each cell, widest first, on the free site nearest to the aim
  # ----------------------------------------------------------------------------
  set spare_names {}
  set spare_count 0
  set tie_count 0
  set net_count 0
  foreach cluster $spare_clusters {
    lassign $cluster name group aim_x aim_y
    set cells {}
    foreach {kind master count tie pins} $spare_mix {
      for {set i 1} {$i <= $count} {incr i} {
        lappend cells [list [[find_master $master] getWidth] spare_${name}_${kind}$i $master]
      }
    }
    foreach {tie master pin} $tie_cells {
      lappend cells [list [[find_master $master] getWidth] spare_${name}_tie$tie $master]
    }
    foreach cell [lsort -decreasing -integer -index 0 $cells] {
      lassign $cell width inst_name master_name
      set site [nearest_site $free $width $aim_x $aim_y]
      if {$site eq {}} {
        error "eco2: no free site for $inst_name in any search window around the aim of $name"
      }
      set free [take_site $free $site $width]
      lassign $site index x y orient
      set inst [odb::dbInst_create $block [find_master $master_name] $inst_name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_names $inst_name
      if {[string match *_tie?? $inst_name]} {
        incr tie_count
      } else {
        incr spare_count
      }
    }
    # Tie nets: every input of every spare of the cluster, from its own tie
    # cells; the outputs stay open
    foreach {tie master pin} $tie_cells {
      set net [odb::dbNet_create $block spare_${name}_tie_$tie]
      $net setSigType SIGNAL
      [[$block findInst spare_${name}_tie$tie] findITerm $pin] connect $net
      incr net_count
    }
    foreach {kind master count tie pins} $spare_mix {
      for {set i 1} {$i <= $count} {incr i} {
        set inst [$block findInst spare_${name}_${kind}$i]
        foreach pin $pins {
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL"} {
            error "eco2: $master has no pin $pin"
          }
          $iterm connect [$block findNet spare_${name}_tie_$tie]
        }
      }
    }
  }
  puts "eco2: [llength $spare_clusters] clusters, $spare_count spare cells, $tie_count tie cells, $net_count tie nets"

  # ----------------------------------------------------------------------------
  # Legalization of the spares alone: every cell of the release locked
  # ----------------------------------------------------------------------------
  set spare_places [dict create]
  foreach name $spare_names {
    set inst [$block findInst $name]
    dict set spare_places $name [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $release_states [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set legalized 0
  foreach name $spare_names {
    set inst [$block findInst $name]
    if {[dict get $spare_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr legalized
      puts "eco2: legalization moved $name from [dict get $spare_places $name] to [$inst getLocation]"
    }
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_states $name] &&
        [dict get $release_states $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "eco2: [llength $moved] cells of the release moved or changed, first [lrange $moved 0 4]"
  }
  puts "eco2: no cell of the release moved; legalization moved $legalized spares"
  check_placement -verbose
  global_connect
  write_stage place
  exit
}

# ==============================================================================
# Step ties
# ==============================================================================
# A scratch design read from the step place's DEF: the router loads the wires
# of a routed net and may move them to make way, so every routed net but the
# tie nets becomes special here, its wires special wires with the same shapes,
# which the router routes around and never changes.
if {$step eq "ties"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_def $pnr_dir/place/$design.def
  set block [ord::get_db_block]

  set held 0
  set held_shapes 0
  set tie_nets {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
      lappend tie_nets [$net getName]
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco2: $held nets of the release held as special wires ($held_shapes shapes), [llength $tie_nets] tie nets to route"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                     -clock  $min_clock_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_net_routing -layers $tie_layers [get_nets $tie_nets]

  # A pin that the held wires shut in moves its spare to the next free site
  set free [free_spans $block]
  set moves {}
  set routed 0
  set start [clock seconds]
  for {set attempt 1} {$attempt <= $access_moves_max + 1} {incr attempt} {
    global_route -congestion_report_file $pnr_dir/ties/ties_congestion.rpt
    set route_messages ""
    if {![catch {tee -variable route_messages [list detailed_route -output_drc $pnr_dir/ties/ties_drc.rpt -verbose 1]} message]} {
      set routed 1
      break
    }
    if {![regexp {No access point for (spare_\S+)/(\S+) } $route_messages -> inst_name pin]} {
      error "eco2: the tie route stopped: $message"
    }
    set inst [$block findInst $inst_name]
    set width [[$inst getMaster] getWidth]
    set box [$inst getBBox]
    set site [nearest_site $free $width [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$site eq {}} {
      error "eco2: no free site left for $inst_name"
    }
    set free [take_site $free $site $width]
    lassign $site index x y orient
    puts "eco2: $inst_name/$pin has no access under the held wires; moved from [$inst getLocation] to $x $y"
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend moves [list $inst_name $x $y $orient]
  }
  if {!$routed} {
    error "eco2: tie route not closed after [llength $moves] moves"
  }
  # The router returns with violations left; none may be
  set violations 0
  set handle [open $pnr_dir/ties/ties_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
  if {$violations > 0} {
    error "eco2: the tie route left $violations violations ($pnr_dir/ties/ties_drc.rpt)"
  }
  puts "eco2: tie route took [expr {[clock seconds] - $start}] s, [llength $moves] spares moved for pin access"

  # The spares' places and the tie nets' wires, for the step route: each
  # wire as the layout tool's own wire code (paths, points, vias and patches),
  # which the step route encodes again in the step place's database
  set handle [open $pnr_dir/ties/moves.txt w]
  foreach move $moves {
    puts $handle $move
  }
  close $handle
  set handle [open $pnr_dir/ties/tie_wires.txt w]
  puts $handle "# tie nets' wires from flow/eco2.tcl step ties: net, then its wire code"
  set decoder [odb::dbWireDecoder]
  foreach name [lsort $tie_nets] {
    puts $handle [list net $name]
    $decoder begin [[$block findNet $name] getWire]
    while {1} {
      set opcode [$decoder next]
      switch -- $opcode {
        0 { puts $handle [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
        1 { puts $handle [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
        4 { puts $handle [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
        5 { puts $handle [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
        6 { puts $handle [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
        7 { puts $handle [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
        8 { puts $handle [list rect {*}[$decoder getRect]] }
        9 -
        10 { }
        12 { break }
        default { error "eco2: wire code $opcode of $name is not taken over" }
      }
    }
  }
  close $handle
  write_def $pnr_dir/ties/$design.def
  exit
}

# ==============================================================================
# Step route
# ==============================================================================
# The step place's database takes the spares' final places and the tie nets'
# wires of the step ties, encoded again from their wire code; every net of the
# release keeps the wires that it had.
load_stage_at_corners place 1
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set handle [open $pnr_dir/ties/moves.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
}
close $handle

set handle [open $pnr_dir/ties/tie_wires.txt]
set encoder [odb::dbWireEncoder]
set net {}
set junctions {}
set wired 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set rest [lrange $line 1 end]
  switch -- [lindex $line 0] {
    net {
      if {$net ne {}} {
        $encoder end
      }
      set net [$block findNet [lindex $rest 0]]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco2: tie net [lindex $rest 0] is missing or already has wires"
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions [dict create]
      incr wired
    }
    path      { $encoder newPath [$tech findLayer [lindex $rest 0]] [lindex $rest 1] }
    junction  { $encoder newPath [dict get $junctions [lindex $rest 0]] [lindex $rest 1] }
    point     { dict set junctions [lindex $rest 2] [$encoder addPoint [lindex $rest 0] [lindex $rest 1]] }
    point_ext { dict set junctions [lindex $rest 3] [$encoder addPoint {*}[lrange $rest 0 2]] }
    via       { dict set junctions [lindex $rest 1] [$encoder addVia [$block findVia [lindex $rest 0]]] }
    tech_via  { dict set junctions [lindex $rest 1] [$encoder addTechVia [$tech findVia [lindex $rest 0]]] }
    rect      { $encoder addRect {*}$rest }
    default   { error "eco2: unread line of the tie wires: $line" }
  }
}
if {$net ne {}} {
  $encoder end
}
close $handle

set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
set unrouted {}
set tie_count 0
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    incr tie_count
    $net setDoNotTouch 1
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
}
if {[llength $unrouted] > 0 || $wired != $tie_count} {
  error "eco2: $wired of $tie_count tie nets wired, first without wires [lindex $unrouted 0]"
}
puts "eco2: $spare_count spare and tie cells, $tie_count tie nets wired from the step ties"

# ------------------------------------------------------------------------------
# Fill and save, as the release's route step
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage route
