# ==============================================================================
# hold_before_repair.tcl: hold picture of a saved stage at SS and FF
# ==============================================================================

# Loads a stage (CHT_STAGE, default cts_tree: the clock tree built, before any
# setup or hold repair) of the layout folder that flow/settings.tcl names, with
# both corners and propagated clocks, estimated from the placement as the
# clock-tree stage times it. Writes into CHT_HOLD_DIR:
#   hold_endpoints.txt  one line per endpoint whose hold slack is under the
#                       repair margin, at each corner: corner, slack (ps),
#                       required (ps), endpoint pin, startpoint
#   hold_worst.rpt      the worst paths at FF, overall and by kind of endpoint,
#                       with the clock paths expanded
#   hold_paths.rpt      every path at FF from a register under the margin, clocks
#                       expanded, from which scripts/area_by_unit.py reads skew
# Scripts/area_by_unit.py groups the endpoints by what they serve.
source [file join [file dirname [info script]] .. flow libraries.tcl]
set stage    [setting_from_environment CHT_STAGE cts_tree]
set out_dir  [setting_from_environment CHT_HOLD_DIR build/measure/hold]
file mkdir $out_dir

# As the clock-tree stage does, the constraints are read again once the wires
# are estimated, so that the port budgets count from the clock arrivals with
# wires; read before that, the budgets come out earlier and port holds worse.
load_stage_at_corners $stage 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $sdc_file
estimate_parasitics -placement

set out [open $out_dir/hold_endpoints.txt w]
puts $out "# stage $stage, hold margin $hold_margin_ps ps: corner slack required endpoint startpoint"
foreach corner {slow fast} {
  set count 0
  set failing 0
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin_ps \
                  -group_path_count 200000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    puts $out [format "%s %.6f %.3f %s %s" $corner $slack [get_property $path required] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    incr count
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "hold_before_repair: %-4s %6d endpoints under %d ps, %6d under 0" \
    $corner $count $hold_margin_ps $failing]
}
close $out

# Worst paths at FF: overall, then from registers to each kind of endpoint
set d_pins {}
set si_pins {}
foreach cell [all_registers -edge_triggered] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    switch -- [get_property $pin lib_pin_name] {
      D  { lappend d_pins $pin }
      SI { lappend si_pins $pin }
    }
  }
}
set sram_pins {}
foreach cell [get_cells -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend sram_pins $pin
    }
  }
}
set report_options {-path_delay min -corner fast -endpoint_path_count 1
  -format full_clock_expanded -fields {fanout cap slew} -digits 1}
set rpt $out_dir/hold_worst.rpt
file delete $rpt
foreach {title selection count} [list \
    "worst overall"                   {}                                       4 \
    "registers to data inputs (D)"    [list -from [all_registers] -to $d_pins]  4 \
    "registers to scan inputs (SI)"   [list -from [all_registers] -to $si_pins] 3 \
    "into SRAM inputs"                [list -to $sram_pins]                     3] {
  set text "=== $title ===\n"
  tee -variable ::hold_report [list report_checks {*}$report_options -group_path_count $count {*}$selection]
  append text $::hold_report
  set handle [open $rpt a]
  puts $handle $text
  close $handle
}
tee -variable ::hold_report [list report_checks {*}$report_options -from [all_registers] \
  -slack_max $hold_margin_ps -group_path_count 100000]
set handle [open $out_dir/hold_paths.rpt w]
puts $handle $::hold_report
close $handle
puts "hold_before_repair: wrote $out_dir"
