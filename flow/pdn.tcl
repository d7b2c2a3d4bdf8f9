# ==============================================================================
# pdn.tcl: M1/M2 rails, M8/M9 straps, SRAM hookup
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails join the M9 straps by stacks at every crossing, and M3 to M7 carry only
# the stacks. The straps stay narrower than 0.5 um, where M9 needs 0.04 um of
# spacing instead of 0.5 or 1.0, so that a strap of each net fits every 1.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAMs carry their supply on M4 stripes alone. The M9 pitch puts straps of
# each net over every SRAM, and stacks join them to each of the SRAM's stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo_x $sram_halo_north $sram_halo_x $sram_halo_north]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen

# ------------------------------------------------------------------------------
# M8 straps
# ------------------------------------------------------------------------------
# The grid generator takes every row between two M8 straps that run along the
# rails for an unconnected channel and stops (PDN-0179), so the M8 straps are
# drawn here. Each lies over a rail of its own net and takes in the M8 pads of
# that rail's stacks, which join it to the M9 straps. They stop at the SRAM
# halos, inside which the SRAM stacks land on M8 at other heights.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set m2    [$tech findLayer M2]
set m8    [$tech findLayer M8]

set rails {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
      }
    }
  }
}
set rails [lsort -unique -integer -index 0 $rails]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[$box xMin] - round($sram_halo_x * $dbu)}] [expr {[$box yMin] - round($sram_halo_north * $dbu)}] \
      [expr {[$box xMax] + round($sram_halo_x * $dbu)}] [expr {[$box yMax] + round($sram_halo_north * $dbu)}]]
  }
}

# A piece that ends over an M9 strap of its net would end inside the M8 pad of
# a stack and leave a notch, so it stops short of that strap instead.
set m9 [$tech findLayer M9]
set m9_straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend m9_straps $name [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set end_clearance [expr {round(0.1 * $dbu)}]

# A piece shorter than a pitch and a strap may miss every M9 strap of its net
set half_width  [expr {round($m8_strap_width * $dbu / 2)}]
set min_length  [expr {round(($strap_pitch + $strap_width) * $dbu)}]
set m8_straps   {}
for {set index 0} {$index < [llength $rails]} {incr index $m8_rail_step} {
  lassign [lindex $rails $index] y name
  set y0 [expr {$y - $half_width}]
  set y1 [expr {$y + $half_width}]
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= $y1 || $ky1 <= $y0} {
      continue
    }
    set pieces {}
    foreach span $spans {
      lassign $span x0 x1
      if {$kx0 > $x0} {
        lappend pieces [list $x0 [expr {min($x1, $kx0)}]]
      }
      if {$kx1 < $x1} {
        lappend pieces [list [expr {max($x0, $kx1)}] $x1]
      }
    }
    set spans $pieces
  }
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach span $spans {
    lassign $span x0 x1
    foreach strap [dict get $m9_straps $name] {
      lassign $strap sx0 sx1
      if {$x0 > $sx0 - $end_clearance && $x0 < $sx1 + $end_clearance} {
        set x0 [expr {$sx1 + $end_clearance}]
      }
      if {$x1 > $sx0 - $end_clearance && $x1 < $sx1 + $end_clearance} {
        set x1 [expr {$sx0 - $end_clearance}]
      }
    }
    if {$x1 - $x0 >= $min_length} {
      odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      lappend m8_straps [list $y0 $y1 $x0 $x1 $name]
    }
  }
}
puts "pdn: [llength $m8_straps] M8 straps, one every $m8_rail_step rails"

# Each M8 strap keeps the layer's 0.04 um from every M8 pad of the other net
set m8_straps [lsort -integer -index 0 $m8_straps]
set strap_bottoms {}
foreach strap $m8_straps {
  lappend strap_bottoms [lindex $strap 0]
}
set m8_spacing [expr {round(0.04 * $dbu)}]
set too_close 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} {
        continue
      }
      set index [lsearch -bisect -integer $strap_bottoms [expr {[$box yMin] - 2 * $half_width - $m8_spacing}]]
      for {incr index} {$index < [llength $m8_straps]} {incr index} {
        lassign [lindex $m8_straps $index] y0 y1 x0 x1 strap_net
        if {$y0 >= [$box yMax] + $m8_spacing} {
          break
        }
        if {$strap_net ne $name && $y1 + $m8_spacing > [$box yMin] &&
            [$box xMin] < $x1 + $m8_spacing && [$box xMax] > $x0 - $m8_spacing} {
          incr too_close
        }
      }
    }
  }
}
if {$too_close > 0} {
  error "pdn: $too_close M8 pads closer than 0.04 um to an M8 strap of the other net"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

# Every SRAM stripe must meet a stack: count the V4 cuts on each stripe.
set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set stripes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend stripes $box
        }
      }
    }
    set via_rows {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        if {[$sbox getTechVia] ne "NULL"} {
          set bottom [[[$sbox getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
        }
        if {$bottom eq "M4"} {
          lappend via_rows [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]
        }
      }
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach stripe $stripes {
      set rect [odb::Rect [$stripe xMin] [$stripe yMin] [$stripe xMax] [$stripe yMax]]
      $transform apply $rect
      set found 0
      foreach {y0 y1 x0 x1} $via_rows {
        if {$y0 < [$rect yMax] && $y1 > [$rect yMin] && $x0 < [$rect xMax] && $x1 > [$rect xMin]} {
          set found 1
          break
        }
      }
      if {!$found} {
        incr missing
      }
    }
    puts "pdn: [$inst getName] [$net getName]: [llength $stripes] M4 stripes"
  }
}
if {$missing > 0} {
  error "pdn: $missing SRAM supply stripes meet no via stack"
}
puts "pdn: every SRAM supply stripe meets a via stack"

write_stage pdn
