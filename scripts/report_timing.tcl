# ==============================================================================
# report_timing.tcl: setup and hold summary at SS and FF
# ==============================================================================

# Runs on the design already loaded, or on a saved stage (CHT_STAGE, default
# route) of the layout folder that flow/settings.tcl names. A routed stage is
# extracted, any other estimated from its placement.
if {[llength [info commands ord::get_db_block]] == 0 || [ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] .. flow libraries.tcl]
  set stage [setting_from_environment CHT_STAGE route]
  load_stage_at_corners $stage [expr {$stage ni {floorplan pdn global_place scan repair detail_place}}]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  } else {
    estimate_parasitics -placement
  }
}

proc corner_slacks {corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total $failing]
}

foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    lassign [corner_slacks $corner $delay] worst total failing
    puts [format "report_timing: %-4s %-5s worst %8.1f ps  total %10.1f ps  %5d failing ends" \
      $corner $check $worst $total $failing]
  }
}
