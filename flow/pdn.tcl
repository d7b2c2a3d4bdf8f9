# ==============================================================================
# pdn.tcl: M1/M2 rails, M9 straps, SRAM hookup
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
# Rails join the M9 straps by stacks at every crossing, and M3 to M8 carry only
# the stacks. Each stack is held to a few columns of cuts, since every column
# takes vertical tracks on M3 to M7. Horizontal M8 straps are left out: they run
# along the rails, the grid generator then takes every row between two of them
# for an unconnected channel, also with M8 joined to M9 alone, and stops
# (PDN-0179).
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
# The SRAMs carry their supply on M4 stripes alone. The M9 pitch puts a strap
# of each net over every SRAM, and stacks join it to each of the SRAM's stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo_x $sram_halo_north $sram_halo_x $sram_halo_north]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

# Every SRAM stripe must meet a stack: count the V4 cuts on each stripe.
set block [ord::get_db_block]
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
