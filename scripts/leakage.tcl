# ==============================================================================
# leakage.tcl: leakage of a final layout at each corner, spare cells apart
# ==============================================================================
# Runs on the final stage of the layout folder that flow/settings.tcl names
# (CHT_PNR_DIR) and prints, for the slow and the fast corner, the leakage of
# the whole block, of its SRAMs and of the spare and tie cells of ECO 2 (names
# spare_*), in picowatts, the unit of the block's Liberty models.
source [file join [file dirname [info script]] .. flow libraries.tcl]
load_stage_at_corners final 1

set spares [get_cells -quiet spare_*]
set srams  [get_cells -quiet -filter "ref_name == $sram_master" *]
foreach corner {slow fast} {
  set sta_corner [sta::find_corner $corner]
  set total [expr {[lindex [sta::design_power $sta_corner] 2] * 1e12}]
  set spare_total 0.0
  foreach cell $spares {
    set spare_total [expr {$spare_total + [lindex [sta::instance_power $cell $sta_corner] 2] * 1e12}]
  }
  set sram_total 0.0
  foreach cell $srams {
    set sram_total [expr {$sram_total + [lindex [sta::instance_power $cell $sta_corner] 2] * 1e12}]
  }
  puts [format "leakage: %s block %.1f pW, SRAMs %.1f pW, spare and tie cells (%d) %.1f pW, logic %.1f pW" \
          $corner $total $sram_total [llength $spares] $spare_total [expr {$total - $sram_total - $spare_total}]]
}
