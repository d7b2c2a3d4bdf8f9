# ==============================================================================
# scan.tcl: scan flop swap and chain stitching by location
# ==============================================================================

# Every plain rising-edge flop becomes its SDFH twin. The twin has QN only, so a
# flop with Q gets an inverter behind it, and chains pass QN on (they invert).
proc swap_scan_flops {} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> has_qn drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set d_net   [[$inst findITerm D] getNet]
    set clk_net [[$inst findITerm CLK] getNet]
    if {$has_qn eq "N"} {
      set out_net [[$inst findITerm QN] getNet]
    } else {
      set out_net [[$inst findITerm Q] getNet]
    }
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    [$flop findITerm D]   connect $d_net
    [$flop findITerm CLK] connect $clk_net
    [$flop findITerm SE]  connect $enable
    if {$has_qn eq "N"} {
      if {$out_net ne "NULL"} {
        [$flop findITerm QN] connect $out_net
      }
    } else {
      set qn_net   [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inverter]
      [$flop findITerm QN]    connect $qn_net
      [$inverter findITerm A] connect $qn_net
      if {$out_net ne "NULL"} {
        [$inverter findITerm Y] connect $out_net
      }
      incr inverted
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan twins, $inverted of them with an inverter on Q"
}

# Clock root of a net: through clock gates, buffers and inverters to a port
proc clock_root {net} {
  global clock_root_cache
  if {[info exists clock_root_cache($net)]} {
    return $clock_root_cache($net)
  }
  set root unknown
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set root [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input "NULL"
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
      break
    }
  }
  set clock_root_cache($net) $root
  return $root
}

proc is_synchronizer {inst} {
  return [string match -nocase *sync* [$inst getName]]
}

# One chain: the west half of a strip from north to south, then its east half
# back north, so that both ends lie under the north edge. Flops that share a
# clock net (one clock gate, or the ungated root) follow one another, group by
# group in the order of their centres, so that a stitch mostly joins two flops
# of one gate: a stitch has no logic in it, and across two gates the clock skew
# alone makes it short for hold (run 015).
proc order_half {flops south} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set centre 0.0
    foreach flop $members {
      set centre [expr {$centre + [lindex $flop 2]}]
    }
    lappend keyed [list [expr {$centre / [llength $members]}] $members]
  }
  set order [expr {$south ? "-decreasing" : "-increasing"}]
  set result {}
  foreach group [lsort -real $order -index 0 $keyed] {
    set result [concat $result [lsort -real $order -index 2 [lindex $group 1]]]
  }
  return $result
}

proc order_strip {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [order_half [lrange $by_x 0 [expr {$half - 1}]] 1]
  set east [order_half [lrange $by_x $half end] 0]
  set chain [concat $west $east]
  # A chain must not end on a synchronizer
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_synchronizer [lindex $chain $index 0]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain holds synchronizers only"
  }
  set last [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  lappend chain $last
  return $chain
}

proc stitch_scan_chains {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # Scan flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "unknown"} {
      error "scan: no clock port found for [$inst getName]"
    }
    set location [$inst getLocation]
    dict lappend domains $root [list $inst [expr {[lindex $location 0] / double($dbu)}] \
                                           [expr {[lindex $location 1] / double($dbu)}] \
                                           [[[$inst findITerm CLK] getNet] getName]]
  }

  # Chains by the clock that the settings give each; within a clock, strips
  # of equal count west to east take the chain numbers in rising order.
  set chains {}
  foreach root [lsort -unique $::scan_chain_clocks] {
    set numbers [lsearch -all $::scan_chain_clocks $root]
    if {![dict exists $domains $root]} {
      error "scan: no flops on $root for chains $numbers"
    }
    set by_x [lsort -real -index 1 [dict get $domains $root]]
    set count [llength $numbers]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
      set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
      set centre 0.0
      foreach flop $members {
        set centre [expr {$centre + [lindex $flop 1]}]
      }
      lappend chains [list [lindex $numbers $strip] [expr {$centre / [llength $members]}] $root [order_strip $members]]
    }
    dict unset domains $root
  }
  if {[dict size $domains] > 0} {
    error "scan: flops on clocks without chains: [dict keys $domains]"
  }
  set chains [lsort -integer -index 0 $chains]

  # Wiring: scan_in, SI to the previous QN, last QN through a buffer to scan_out
  set buffer_master [$db findMaster $::scan_out_buffer]
  foreach chain $chains {
    lassign $chain index centre root members
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $members {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$qn getNet]
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [lindex $members end 0]
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED

    puts [format "scan: chain %2d  %-8s %5d flops  strip at x %.1f um  ends on %s" \
      $index $root [llength $members] $centre [$last getName]]
  }
  if {[llength $chains] != $::scan_chain_count} {
    error "scan: [llength $chains] chains stitched, $::scan_chain_count planned"
  }
}
