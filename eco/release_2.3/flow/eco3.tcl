# ==============================================================================
# eco3.tcl: ECO 3 on release 2.2's routed database, in the metal layers alone
# ==============================================================================
# The fix of the specification, section 14: the refusal hand-over of the
# interface, section 6.3, and the register map's revision in ID. It is mapped
# onto spare cells of release 2.2 (specification, section 13) by the rules
# below; no cell is added, removed, moved or resized, and only the nets whose
# pins change are routed, with every other net's wires held.

source [file join [file dirname [info script]] libraries.tcl]

set step        [setting_from_environment CHT_ECO3_STEP        edit]
set release_dir [setting_from_environment CHT_ECO3_RELEASE_DIR build/eco2/pnr]
set eco_dir     $pnr_dir

# ------------------------------------------------------------------------------
# The fix
# ------------------------------------------------------------------------------
# Taps: the signals of release 2.2 that the fix reads, each by a pin of the
# release whose net carries it. The functions are those of release 2.2's
# final netlist; the equivalence checks prove the result.
set taps {
  nrst      eco1_1266/Y                          "core reset, active low (~core_rst)"
  en        u_phase.u_corr0._4222_/A2            "enabled cycle (~stall_q), a leaf of the stall register's buffer tree"
  keep      u_ingress.eco1_0518/Y                "no refused pair 0 beat and no core reset (~core_rst & ~dec_refused)"
  toggle_n  {u_ingress.refuse_toggle$_DFFE_PP_/QN} "the refusal toggle, inverted"
  not_id    u_regs._0672_/A                      "reg_addr is not 0x00 (ID)"
  not_id_b  u_regs._0672_/B                      "no read accepted in this cycle"
  rdata1    u_regs._0739_/A                      "bit 1 of the read data, inverted, before the ID term"
}

# Flops: each a spare flop, clocked from the nearest leaf net of the core
# clock's tree. A spare flop has QN only: the request flop stores the request
# and gives its complement, each hold flop stores the complement of its bit
# and gives the bit.
#   name      D net          QN net     anchor
set fix_flops {
  req       req_next       req_n      toggle
  hold0     hold_d0        hold0      toggle
  hold1     hold_d1        hold1      toggle
  hold2     hold_d2        hold2      toggle
  hold3     hold_d3        hold3      toggle
  hold4     hold_d4        hold4      toggle
}

# Gates, each a function of nets of the fix or taps, in the order of their
# inputs. Under core_rst every register's next value is 0, so 'keep' stands
# for ~dec_refused wherever the next value is also gated by nrst. The hold
# count counts down in each enabled cycle in which it is above 0 or a flip
# comes (dec), wrapping from 0 to 31 at a flip: bit i toggles where dec and
# the bits below it are 0 (t_i, from the OR of the bits below, o_i).
#   name         function  output       inputs                anchor
set fix_gates {
  rst_l        inv    rst_l        {nrst}                toggle
  req          inv    req          {req_n}               toggle
  n01          nor2   n01          {hold0 hold1}         toggle
  o2           inv    o2           {n01}                 toggle
  n012         nor2   n012         {o2 hold2}            toggle
  o3           inv    o3           {n012}                toggle
  n23          nor2   n23          {hold2 hold3}         toggle
  zb           nand2  zb           {n01 n23}             toggle
  idle         nor2   idle         {zb hold4}            toggle
  busy         inv    busy         {idle}                toggle
  ndec         oai21  ndec         {busy req en}         toggle
  x0           xnor2  x0           {hold0 ndec}          toggle
  t1           nor2   t1           {ndec hold0}          toggle
  x1           xor2   x1           {hold1 t1}            toggle
  t2           nor2   t2           {ndec o2}             toggle
  x2           xor2   x2           {hold2 t2}            toggle
  t3           nor2   t3           {ndec o3}             toggle
  x3           xor2   x3           {hold3 t3}            toggle
  t4           nor2   t4           {ndec zb}             toggle
  x4           xor2   x4           {hold4 t4}            toggle
  d0           nand2  hold_d0      {nrst x0}             toggle
  d1           nand2  hold_d1      {nrst x1}             toggle
  d2           nand2  hold_d2      {nrst x2}             toggle
  d3           nand2  hold_d3      {nrst x3}             toggle
  d4           nand2  hold_d4      {nrst x4}             toggle
  ngo          nand2  ngo          {en idle}             toggle
  flip         nor2   flip         {ngo req_n}           toggle
  pa           nand2  pa           {req ngo}             toggle
  req_next     aoi21  req_next     {keep pa rst_l}       toggle
  tx           xor2   tx           {toggle_n flip}       toggle
  toggle_next  nor2   toggle_next  {rst_l tx}            toggle
  id1          oai21  rdata1_id    {not_id not_id_b rdata1} rdata
}

# Pins of the release that the fix takes over: each leaves its net for the
# fix's net named
set fix_rewires {
  {u_ingress.refuse_toggle$_DFFE_PP_/D}  toggle_next
  {u_regs.reg_rdata[1]$_SDFF_PP0_/D}     rdata1_id
}

# Anchors: the register of the release that each part of the fix serves. A
# spare is chosen by its distance from its part's anchor.
set anchors {
  toggle  {u_ingress.refuse_toggle$_DFFE_PP_}
  rdata   {u_regs.reg_rdata[1]$_SDFF_PP0_}
}

# The spares that implement each function, best first: the kind, and the
# function's inputs on its pins in order, with the pins left over tied to the
# cluster's tie net given (specification, section 13.2)
set implementations {
  inv    { {inv  {A}}  {nor {A} {B lo}}  {nand {A} {B hi}} }
  nand2  { {nand {A B}}  {aoi {A1 A2} {B lo}}  {oai {A1 B} {A2 lo}} }
  nor2   { {nor  {A B}}  {oai {A1 A2} {B hi}}  {aoi {A1 B} {A2 hi}} }
  oai21  { {oai  {A1 A2 B}} }
  aoi21  { {aoi  {A1 A2 B}} }
  xor2   { {xor  {A B}} }
  xnor2  { {xnor {A B}} }
  and2   { {mux  {A1 A2} {B1 lo B2 lo}} }
}

# Each gate aims at the mean place of its inputs' cells (the taps' pins and the
# spares already chosen), each flop at its anchor; the flops are chosen first,
# then the gates in the order of the table, whose inputs come before them.

# Spares farther than this from their anchor are not used (specification,
# section 13.3: the bound that a fix on a path with slack can afford)
set reach_um 30.0

# Wiring of the fix on the lower layers only, so that M5 and up keep every wire
set fix_layers M2-M4
set tie_layers M2-M3

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

proc find_iterm {block path} {
  set slash [string last / $path]
  set inst [$block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco3: no instance [string range $path 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco3: no pin $path"
  }
  return $iterm
}

# Spare cells by cluster and kind: {name kind cluster}
proc spare_cells {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_(sdff|inv|nand|nor|aoi|oai|xor|xnor|mux|buf)\d+$} [$inst getName] -> cluster kind]} {
      lappend spares [list [$inst getName] $kind $cluster]
    }
  }
  return $spares
}

# A spare is free while every input is on its cluster's tie nets
proc spare_is_free {block name} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# The leaf nets of the core clock's tree: nets that a clock buffer drives and
# that reach registers' clock pins (a leaf that feeds only clock gates lies a
# level above the registers), traced back through buffers alone to the port clk
proc core_clock_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} {
      continue
    }
    # Registers' clock pins, not clock gates'
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    # Back to the port through buffers only
    set cursor $net
    set ok 0
    for {set depth 0} {$depth < 20} {incr depth} {
      if {[llength [$cursor getBTerms]] > 0 && [[lindex [$cursor getBTerms] 0] getName] eq "clk"} {
        set ok 1
        break
      }
      set driver [$cursor getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match CLKBUF* $master] && ![string match HB* $master]} {
        break
      }
      set input {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$input eq {} || $input eq "NULL"} {
        break
      }
      set cursor $input
    }
    if {$ok} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Finds an instance by its name in the netlist or in the database's escaped form
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco3: no instance $name"
  }
  return $inst
}

proc find_pin {block path} {
  set slash [string last / $path]
  set inst [find_inst $block [string range $path 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco3: no pin $path"
  }
  return $iterm
}

proc set_spare_touch {block cluster inst_name flag} {
  [$block findInst $inst_name] setDoNotTouch $flag
  foreach tie {hi lo} {
    [$block findNet spare_${cluster}_tie_$tie] setDoNotTouch $flag
  }
}

# ==============================================================================
# Step edit
# ==============================================================================
# Maps the fix onto spares and makes its connections in release 2.2's final
# database; writes the map, the reach of the clusters, the spares left free and
# the nets whose pins change, for the step wires.
if {$step eq "edit"} {
  set pnr_dir $release_dir
  load_stage_at_corners final 1
  set pnr_dir $eco_dir
  set block [ord::get_db_block]
  file mkdir $pnr_dir/edit
  set release_cells [dict create]
  foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  set anchor_at [dict create]
  foreach {anchor inst_name} $anchors {
    dict set anchor_at $anchor [inst_center [find_inst $block $inst_name]]
  }

  # ----------------------------------------------------------------------------
  # Reach: the clusters within the reach of each anchor, by query
  # ----------------------------------------------------------------------------
  set spares [spare_cells $block]
  set handle [open $pnr_dir/edit/reach.txt w]
  puts $handle "# anchor cluster distance_um free_spares_by_kind, from flow/eco3.tcl step edit"
  foreach {anchor inst_name} $anchors {
    set clusters [dict create]
    foreach spare $spares {
      lassign $spare name kind cluster
      set distance [distance_um [dict get $anchor_at $anchor] [inst_center [$block findInst $name]]]
      if {$distance > $reach_um || ![spare_is_free $block $name]} {
        continue
      }
      dict lappend clusters $cluster [list $kind $distance]
    }
    set rows {}
    dict for {cluster items} $clusters {
      set nearest [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
      set kinds [dict create]
      foreach item $items {
        dict incr kinds [lindex $item 0]
      }
      lappend rows [list $nearest $cluster $kinds]
    }
    foreach row [lsort -real -index 0 $rows] {
      lassign $row nearest cluster kinds
      puts $handle [format "%-7s %-14s %6.2f  %s" $anchor $cluster $nearest $kinds]
    }
    puts "eco3: [llength $rows] clusters within $reach_um um of the anchor $anchor ($inst_name)"
  }
  close $handle

  # ----------------------------------------------------------------------------
  # Map: each flop and gate on the nearest free spare that implements it
  # ----------------------------------------------------------------------------
  set used [dict create]
  set map {}
  proc key_less {a b} {
    foreach x $a y $b {
      if {$x < $y} {
        return 1
      }
      if {$x > $y} {
        return 0
      }
    }
    return 0
  }

  # The nearest cluster to the aim first (by its nearest spare), in it the
  # kind that implements the function best, then the spare nearest the aim;
  # only spares within the reach of the part's anchor
  proc choose {block spares kinds aim anchor_point used reach} {
    set cluster_distance [dict create]
    foreach spare $spares {
      lassign $spare name kind cluster
      set distance [distance_um $aim [inst_center [$block findInst $name]]]
      if {![dict exists $cluster_distance $cluster] || $distance < [dict get $cluster_distance $cluster]} {
        dict set cluster_distance $cluster $distance
      }
    }
    set best {}
    set best_key {}
    foreach spare $spares {
      lassign $spare name kind cluster
      set rank [lsearch -exact $kinds $kind]
      if {$rank < 0 || [dict exists $used $name] || ![spare_is_free $block $name]} {
        continue
      }
      set place [inst_center [$block findInst $name]]
      if {[distance_um $anchor_point $place] > $reach} {
        continue
      }
      set distance [distance_um $aim $place]
      set key [list [dict get $cluster_distance $cluster] $rank $distance]
      if {$best eq {} || [key_less $key $best_key]} {
        set best [list [distance_um $anchor_point $place] $rank $name $kind $cluster]
        set best_key $key
      }
    }
    return $best
  }

  # Where each input of a gate comes from: a tap's pin, or the spare chosen
  # for the flop or gate that drives a net of the fix
  set source_at [dict create]
  foreach {tap pin description} $taps {
    dict set source_at $tap [inst_center [[find_pin $block $pin] getInst]]
  }

  foreach {name d_net qn_net anchor} $fix_flops {
    set anchor_point [dict get $anchor_at $anchor]
    set best [choose $block $spares {sdff} $anchor_point $anchor_point $used $reach_um]
    if {$best eq {}} {
      error "eco3: no free spare flop within $reach_um um of $anchor for $name"
    }
    lassign $best distance rank spare kind cluster
    dict set used $spare $name
    dict set source_at $qn_net [inst_center [$block findInst $spare]]
    lappend map [list $name flop $spare $kind $cluster $distance]
  }
  foreach {name function output inputs anchor} $fix_gates {
    set sum_x 0.0
    set sum_y 0.0
    foreach input $inputs {
      if {![dict exists $source_at $input]} {
        error "eco3: input $input of $name comes from no tap, flop or earlier gate"
      }
      lassign [dict get $source_at $input] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set aim [list [expr {$sum_x / [llength $inputs]}] [expr {$sum_y / [llength $inputs]}]]
    set kinds [lmap implementation [dict get $implementations $function] {lindex $implementation 0}]
    set best [choose $block $spares $kinds $aim [dict get $anchor_at $anchor] $used $reach_um]
    if {$best eq {}} {
      error "eco3: no free spare of kinds $kinds within $reach_um um of $anchor for $name"
    }
    lassign $best distance rank spare kind cluster
    dict set used $spare $name
    dict set source_at $output [inst_center [$block findInst $spare]]
    lappend map [list $name $function $spare $kind $cluster $distance]
  }

  # ----------------------------------------------------------------------------
  # Connections
  # ----------------------------------------------------------------------------
  set tap_nets [dict create]
  foreach {tap pin description} $taps {
    set net [[find_pin $block $pin] getNet]
    if {$net eq "NULL"} {
      error "eco3: tap $tap ($pin) has no net"
    }
    dict set tap_nets $tap $net
  }
  # The fix's own nets
  set fix_nets [dict create]
  proc fix_net {block fix_nets_var name} {
    upvar $fix_nets_var fix_nets
    if {![dict exists $fix_nets $name]} {
      set net [odb::dbNet_create $block eco3_$name]
      if {$net eq "NULL"} {
        error "eco3: net eco3_$name exists in the release"
      }
      $net setSigType SIGNAL
      dict set fix_nets $name $net
    }
    return [dict get $fix_nets $name]
  }
  proc net_of {block fix_nets_var tap_nets name} {
    upvar $fix_nets_var fix_nets
    if {[dict exists $tap_nets $name]} {
      return [dict get $tap_nets $name]
    }
    return [fix_net $block fix_nets $name]
  }

  # Nets whose pins change, and how: new (the fix's), tapped (a release net that
  # takes new loads), tie (a tie net that loses pins), dropped (a release net
  # that loses a load to the fix)
  set changed [dict create]
  set tapped_pins [dict create]
  proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }

  # The tie nets of the clusters used, with their pins before the fix: those
  # whose pins change are rerouted
  set tie_pins_before [dict create]
  proc tie_pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }

  set leaves [core_clock_leaves $block]
  puts "eco3: [llength $leaves] leaf nets of the core clock's tree"
  set clock_of [dict create]
  foreach entry $map {
    lassign $entry name function spare kind cluster distance
    set inst [$block findInst $spare]
    set_spare_touch $block $cluster $spare 0
    foreach tie {hi lo} {
      set tie_net [$block findNet spare_${cluster}_tie_$tie]
      if {![dict exists $tie_pins_before [$tie_net getName]]} {
        dict set tie_pins_before [$tie_net getName] [tie_pin_names $tie_net]
      }
    }
    if {$function eq "flop"} {
      set row [lsearch -exact -index 0 [lmap {n d q a} $fix_flops {list $n $d $q $a}] $name]
      lassign [lindex [lmap {n d q a} $fix_flops {list $n $d $q $a}] $row] n d_net qn_net anchor
      connect_pin [$inst findITerm D] [fix_net $block fix_nets $d_net]
      connect_pin [$inst findITerm QN] [fix_net $block fix_nets $qn_net]
      # Clock: the leaf net with the nearest clock pin
      set here [inst_center $inst]
      set best_leaf {}
      set best_distance {}
      foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
              [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            set d [distance_um $here [inst_center [$iterm getInst]]]
            if {$best_distance eq {} || $d < $best_distance} {
              set best_distance $d
              set best_leaf $leaf
            }
          }
        }
      }
      connect_pin [$inst findITerm CLK] $best_leaf
      dict set changed [$best_leaf getName] tapped
      dict lappend tapped_pins [$best_leaf getName] [list $spare CLK]
      dict set clock_of $spare [list [$best_leaf getName] $best_distance]
      puts [format "eco3: %-12s on %-26s clock %s (nearest sink %.2f um)" $name $spare [$best_leaf getName] $best_distance]
      continue
    }
    set row [lsearch -exact [lmap {n f o i a} $fix_gates {set n}] $name]
    lassign [lrange $fix_gates [expr {$row * 5}] [expr {$row * 5 + 4}]] n gate_function output inputs anchor
    set implementation [lsearch -inline -index 0 [dict get $implementations $function] $kind]
    lassign $implementation impl_kind pins ties
    foreach pin $pins input $inputs {
      set net [net_of $block fix_nets $tap_nets $input]
      connect_pin [$inst findITerm $pin] $net
      if {[dict exists $tap_nets $input]} {
        dict set changed [$net getName] tapped
        dict lappend tapped_pins [$net getName] [list $spare $pin]
      }
    }
    foreach {pin tie} $ties {
      connect_pin [$inst findITerm $pin] [$block findNet spare_${cluster}_tie_$tie]
    }
    connect_pin [$inst findITerm Y] [fix_net $block fix_nets $output]
    puts [format "eco3: %-12s %-6s on %-26s (%s), %.2f um from its anchor" $name $function $spare $kind $distance]
  }
  foreach {pin net_name} $fix_rewires {
    set iterm [find_pin $block $pin]
    set old [$iterm getNet]
    dict set changed [$old getName] dropped
    connect_pin $iterm [fix_net $block fix_nets $net_name]
    puts "eco3: $pin leaves [$old getName] for eco3_$net_name"
  }
  dict for {name net} $fix_nets {
    dict set changed [$net getName] new
  }
  dict for {name pins} $tie_pins_before {
    if {[tie_pin_names [$block findNet $name]] ne $pins} {
      dict set changed $name tie
    }
  }
  foreach entry $map {
    lassign $entry name function spare kind cluster distance
    set_spare_touch $block $cluster $spare 1
  }

  # Every net of the fix has one driver and at least one load
  dict for {name net} $fix_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1 || $loads < 1} {
      error "eco3: net eco3_$name has $drivers drivers and $loads loads"
    }
  }
  # No cell of the release moved, went or changed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $release_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      error "eco3: cell $name changed"
    }
  }
  if {[llength [$block getInsts]] != [dict size $release_cells]} {
    error "eco3: the cell count changed"
  }

  # Reports for the step wires and the record
  set handle [open $pnr_dir/edit/map.txt w]
  puts $handle "# fix cell, function, spare, kind, cluster, distance from its anchor (um); from flow/eco3.tcl step edit"
  foreach entry $map {
    lassign $entry name function spare kind cluster distance
    puts $handle [format "%-12s %-6s %-26s %-5s %-14s %6.2f" $name $function $spare $kind $cluster $distance]
  }
  close $handle
  set handle [open $pnr_dir/edit/flops_apart.txt w]
  puts $handle "# spare flops that the fix uses, listed apart from the scan chains: their scan"
  puts $handle "# enable and input stay tied low, so the release's chains and patterns are"
  puts $handle "# unchanged (specification, section 14.4); from flow/eco3.tcl step edit"
  foreach entry $map {
    lassign $entry name function spare kind cluster distance
    if {$function eq "flop"} {
      puts $handle "$spare $name"
    }
  }
  close $handle
  set handle [open $pnr_dir/edit/changed_nets.txt w]
  puts $handle "# net, change (new, tapped, tie, dropped), new pins of a tapped net; from flow/eco3.tcl step edit"
  foreach name [lsort [dict keys $changed]] {
    set pins {}
    if {[dict exists $tapped_pins $name]} {
      set pins [dict get $tapped_pins $name]
    }
    puts $handle [list $name [dict get $changed $name] $pins]
  }
  close $handle
  set handle [open $pnr_dir/edit/free_spares.txt w]
  puts $handle "# spares left free, by cluster; from flow/eco3.tcl step edit"
  set free_by_cluster [dict create]
  set free_count 0
  foreach spare $spares {
    lassign $spare name kind cluster
    if {![dict exists $used $name]} {
      dict lappend free_by_cluster $cluster $kind
      incr free_count
    }
  }
  dict for {cluster kinds} $free_by_cluster {
    puts $handle "$cluster [llength $kinds] [lsort $kinds]"
  }
  close $handle
  set counts [dict create]
  dict for {name change} $changed {
    dict incr counts $change
  }
  puts "eco3: [dict size $used] spares used ([expr {[llength $fix_flops] / 4}] flops), $free_count left free; nets changed: $counts"
  write_stage edit
  exit
}

# Writes a net's wire as the layout tool's own wire code (paths, points, vias
# and patches), which the step route encodes again
proc write_wire_code {handle net target} {
  puts $handle [list net $target]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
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
      default { error "eco3: wire code $opcode of [$net getName] is not taken over" }
    }
  }
}

proc read_changed_nets {file} {
  set changed [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name change pins
    dict set changed $name [list $change $pins]
  }
  close $handle
  return $changed
}

# ==============================================================================
# Step wires
# ==============================================================================
# A scratch design read from the step edit's DEF. Every routed net that the
# fix leaves as it was becomes special, its wires special wires of the same
# shapes, which the router routes around and never changes. A tapped net keeps
# its wires so too, and its new pins take a branch of their own from the
# nearest pin that the net already has; the router routes the branches, the
# fix's new nets and the tie nets that lost pins, on the lower layers alone.
if {$step eq "wires"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_def $pnr_dir/edit/$design.def
  set block [ord::get_db_block]
  file mkdir $pnr_dir/wires
  set changed [read_changed_nets $pnr_dir/edit/changed_nets.txt]

  # Branches of the tapped nets: the new pins and the net's pin nearest to them
  set branches [dict create]
  set attach_boxes [dict create]
  dict for {name entry} $changed {
    lassign $entry change pins
    if {$change ne "tapped"} {
      continue
    }
    set net [$block findNet $name]
    set new_iterms {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lappend new_iterms $iterm
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centroid [list [expr {$sum_x / [llength $new_iterms]}] [expr {$sum_y / [llength $new_iterms]}]]
    set attach {}
    set attach_distance {}
    # A clock net branches from a clock pin of a register, never from its
    # buffer, so that the new flops take the leaf's latency
    set is_clock [string match clknet_* $name]
    foreach iterm [$net getITerms] {
      if {$iterm in $new_iterms || ($is_clock && ![string match *DF* [[[$iterm getInst] getMaster] getName]])} {
        continue
      }
      set d [distance_um $centroid [inst_center [$iterm getInst]]]
      if {$attach_distance eq {} || $d < $attach_distance} {
        set attach $iterm
        set attach_distance $d
      }
    }
    if {$attach eq {}} {
      error "eco3: tapped net $name has no pin to branch from"
    }
    set branch [odb::dbNet_create $block eco3_branch_[dict size $branches]]
    $branch setSigType [$net getSigType]
    foreach iterm [concat [list $attach] $new_iterms] {
      $iterm disconnect
      $iterm connect $branch
    }
    dict set branches [$branch getName] $name
    set box [$attach getBBox]
    dict set attach_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "eco3: branch of %s from %s/%s (%.2f um from its new pins' centre), %d new pins" $name \
            [[$attach getInst] getName] [[$attach getMTerm] getName] $attach_distance [llength $new_iterms]]
  }

  # Held and rerouted nets
  set held 0
  set held_shapes 0
  set to_route {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set change {}
    if {[dict exists $changed $name]} {
      set change [lindex [dict get $changed $name] 0]
    }
    if {[dict exists $branches $name] || $change eq "new"} {
      lappend to_route $name
      continue
    }
    set wire [$net getWire]
    if {$change in {tie dropped}} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {$change eq "tie"} {
        lappend to_route $name
      } else {
        $net setSpecial
      }
      continue
    }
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
  puts "eco3: $held nets held as special wires ($held_shapes shapes), [llength $to_route] nets to route"

  lassign [split $fix_layers -] bottom top
  set_routing_layers -signal $fix_layers -clock $fix_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set tie_nets {}
  dict for {name entry} $changed {
    if {[lindex $entry 0] eq "tie"} {
      lappend tie_nets $name
    }
  }
  set_net_routing -layers $tie_layers [get_nets $tie_nets]

  set start [clock seconds]
  global_route -congestion_report_file $pnr_dir/wires/wires_congestion.rpt
  detailed_route -output_drc $pnr_dir/wires/wires_drc.rpt -verbose 1
  # The router's report: each violation is its type, the nets and a box. At
  # each branch's pin the scratch design splits one net in two: the held
  # wires of the tapped net reach the pin that the branch now owns, which the
  # router reads as a short of the two and as the held wires' landing on M1 or
  # M2 being under the minimum area (in the layout the landing lies on the
  # pin's own metal, of the same net). Those two alone, inside that pin, are taken;
  # every other violation stops the step.
  set violations {}
  set artifacts 0
  set handle [open $pnr_dir/wires/wires_drc.rpt]
  set type {}
  set nets {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [lmap source $sources {regsub {^net:} $source {}}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set taken 0
      foreach net $nets {
        if {![dict exists $attach_boxes $net]} {
          continue
        }
        lassign [dict get $attach_boxes $net] a0 b0 a1 b1
        set inside [expr {$x0 * 1000 >= $a0 - 1 && $y0 * 1000 >= $b0 - 1 && $x1 * 1000 <= $a1 + 1 && $y1 * 1000 <= $b1 + 1}]
        set branch [lindex [dict keys [dict filter $branches value $net]] 0]
        if {$inside && $layer in {M1 M2} &&
            (($type eq "Short" && [lsort $nets] eq [lsort [list $net $branch]]) ||
             ($type eq "Min Area" && $nets eq [list $net]))} {
          set taken 1
        }
      }
      if {$taken} {
        incr artifacts
      } else {
        lappend violations [list $type $nets $x0 $y0 $layer]
      }
    }
  }
  close $handle
  if {[llength $violations] > 0} {
    error "eco3: the route left [llength $violations] violations, first [lindex $violations 0] ($pnr_dir/wires/wires_drc.rpt)"
  }
  if {$artifacts > 2 * [dict size $branches]} {
    error "eco3: $artifacts violations at the branches' pins, more than two a branch"
  }
  puts "eco3: $artifacts violations at the [dict size $branches] branches' pins, each a short of the net with its own branch or its landing's area"
  set unrouted {}
  set single {}
  foreach name $to_route {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend single $name
    } elseif {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "eco3: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
  }
  puts "eco3: route of [llength $to_route] nets took [expr {[clock seconds] - $start}] s, 0 violations"

  # Wire code: the new and tie nets by their names, each branch by its net's
  set handle [open $pnr_dir/wires/fix_wires.txt w]
  puts $handle "# wires of the fix from flow/eco3.tcl step wires: net (a branch by the net that it joins), then its wire code"
  puts "eco3: [llength $single] nets with no load left to wire: $single"
  foreach name [lsort $to_route] {
    if {$name in $single} {
      continue
    }
    set target $name
    set mode replace
    if {[dict exists $branches $name]} {
      set target [dict get $branches $name]
      set mode append
    }
    puts $handle [list mode $mode]
    write_wire_code $handle [$block findNet $name] $target
  }
  close $handle
  write_def $pnr_dir/wires/$design.def
  exit
}

# ==============================================================================
# Step route
# ==============================================================================
# The step edit's database takes the wires of the step wires, encoded again
# from their wire code: the new nets' and the tie nets' in place of what they
# had, each branch added to the wires that its tapped net keeps. A net that
# lost its load, and a tie net left with none, keeps no wire.
load_stage_at_corners edit 1
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set changed [read_changed_nets $pnr_dir/edit/changed_nets.txt]

set cleared 0
dict for {name entry} $changed {
  if {[lindex $entry 0] in {tie dropped}} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}

set handle [open $pnr_dir/wires/fix_wires.txt]
set encoder [odb::dbWireEncoder]
set net {}
set mode replace
set wired [dict create]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set rest [lrange $line 1 end]
  switch -- [lindex $line 0] {
    mode {
      set mode [lindex $rest 0]
    }
    net {
      if {$net ne {}} {
        $encoder end
      }
      set name [lindex $rest 0]
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $changed $name]} {
        error "eco3: wires for $name, which is not a changed net of the step edit"
      }
      set change [lindex [dict get $changed $name] 0]
      set wire [$net getWire]
      if {$mode eq "append"} {
        if {$change ne "tapped" || $wire eq "NULL"} {
          error "eco3: a branch for $name, which is not a tapped net with wires"
        }
        $encoder append $wire
      } else {
        if {$change ni {new tie} || $wire ne "NULL"} {
          error "eco3: wires for $name ($change), which has wires left"
        }
        $encoder begin [odb::dbWire_create $net]
      }
      set junctions [dict create]
      dict incr wired $change
    }
    path      { $encoder newPath [$tech findLayer [lindex $rest 0]] [lindex $rest 1] }
    junction  { $encoder newPath [dict get $junctions [lindex $rest 0]] [lindex $rest 1] }
    point     { dict set junctions [lindex $rest 2] [$encoder addPoint [lindex $rest 0] [lindex $rest 1]] }
    point_ext { dict set junctions [lindex $rest 3] [$encoder addPoint {*}[lrange $rest 0 2]] }
    via       { dict set junctions [lindex $rest 1] [$encoder addVia [$block findVia [lindex $rest 0]]] }
    tech_via  { dict set junctions [lindex $rest 1] [$encoder addTechVia [$tech findVia [lindex $rest 0]]] }
    rect      { $encoder addRect {*}$rest }
    default   { error "eco3: unread line of the fix's wires: $line" }
  }
}
if {$net ne {}} {
  $encoder end
}
close $handle

# Every net of the fix with a driver and a load has wires
set unrouted {}
dict for {name entry} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco3: [llength $unrouted] nets of the fix without wires, first [lindex $unrouted 0]"
}
puts "eco3: wires of $cleared nets cleared; wired from the step wires: $wired"
check_placement -verbose
write_stage route
