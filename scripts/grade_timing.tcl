# ==============================================================================
# grade_timing.tcl: timing of a saved stage at the constraints' core period
# ==============================================================================
# Loads a stage (CHT_STAGE, default final) of the layout folder that
# flow/settings.tcl names (CHT_PNR_DIR), with both corners, and times it with
# the functional constraints at the period that CHT_CORE_PERIOD_PS gives them
# (constraints/func.sdc). Wires are extracted on a routed stage (final, eco,
# route) and estimated from the placement before it. It prints, on lines that
# start with "grade_timing:",
#   - the core clock's period as read, and WNS and TNS of setup at SS and of
#     hold at FF, with the number of failing endpoints;
#   - the failing setup endpoints by unit (the first level of the instance
#     name, or "port") and by kind of path (below);
#   - the worst failing path of each kind and the twenty worst paths;
# then the three stall slacks of scripts/stall_slack.tcl. The full reports of
# the worst path of each kind go to CHT_GRADE_PATHS when it is set. For each
# pattern of register names in CHT_GRADE_REGISTERS (for example the registers
# of a change, "u_ingress.dec_wait*"), it prints the worst setup path at SS
# and hold path at FF that start at those registers and that end at them, so
# that the paths through a change can be judged; a pattern that matches no
# register fails the script.
#
# Kinds, the first that applies, judged on the start and end of the path:
#   port           starts at an input port or ends at an output port
#   stall fan-out  starts at a register that the stall port reaches directly
#   SRAM read      starts at an SRAM (its read data)
#   SRAM write     ends at an SRAM pin (address, data, enables)
#   clock gate     ends at a clock gate's enable
#   multiplier     ends at a product register, one that the RTL loads from a
#                  product (the names in product_patterns below)
#   carry-save sum passes through two or more full-adder cells, the carry-save
#                  tree that synthesis makes of a product or of a sum of three
#                  or more terms (a multiply-add, an accumulator)
#   logic          any other register to register path
source [file join [file dirname [info script]] .. flow libraries.tcl]
set stage [setting_from_environment CHT_STAGE final]
set paths_report [setting_from_environment CHT_GRADE_PATHS ""]
set register_patterns [setting_from_environment CHT_GRADE_REGISTERS ""]

set routed [expr {$stage in {final eco route}}]
set tree   [expr {$stage ni {floorplan pdn global_place scan repair detail_place place}}]
load_stage_at_corners $stage $tree
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set period [get_property [get_clocks clk] period]
puts [format "grade_timing: stage %s, clk period %.1f ps, wires %s, clock tree %s" $stage $period \
  [expr {$routed ? "extracted" : "estimated from placement"}] [expr {$tree ? "propagated" : "ideal"}]]

# Registers loaded from a product in the RTL (cht_rls, cht_rls_entry)
set product_patterns {
  */pd_4* */du_6* */ur_re* */ur_im* */ka_reg* */kb_reg* */keep_product*
  */rotate_rr_2* */rotate_ii_2* */rotate_ri_2* */rotate_ir_2*
  */term_rr_4* */term_ii_4* */term_ri_4* */term_ir_4*
}
proc name_is_product {name} {
  foreach pattern $::product_patterns {
    set dotted [string map {*/ *.} $pattern]
    if {[string match $pattern $name] || [string match $dotted $name]} {
      return 1
    }
    # Registers keep the RTL name with the bit and a cell suffix
    regsub {_reg\*$} $dotted {*} loose
    if {[string match $loose $name]} {
      return 1
    }
  }
  # ka and kb are bare names in cht_rls
  return [regexp {(^|[./])(ka|kb)(\[|\$|_|$)} $name]
}

set sram_master fakeram7_128x64
proc pin_cell {pin} {
  if {[catch {set cell [get_cells -of_objects $pin]}] || [llength $cell] == 0} {
    return ""
  }
  return $cell
}
proc unit_of {name} {
  set first [lindex [split $name "./"] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return top
}

# Registers that the stall port reaches directly
set stall_starts {}
foreach path [find_timing_paths -from [get_ports stall] -path_delay max -group_path_count 100 \
                -endpoint_path_count 1] {
  lappend stall_starts [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set stall_starts [lsort -unique $stall_starts]

proc full_adders_on {path} {
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [pin_cell $pin]
    if {$cell ne "" && [string match FAx* [get_property $cell ref_name]]} {
      incr count
    }
  }
  # Each cell shows an input and an output point
  return [expr {$count / 2}]
}

proc kind_of {start end path} {
  set start_cell [pin_cell $start]
  set end_cell   [pin_cell $end]
  if {$start_cell eq "" || $end_cell eq ""} {
    return port
  }
  set start_name [get_full_name $start_cell]
  if {$start_name in $::stall_starts} {
    return "stall fan-out"
  }
  if {[get_property $start_cell ref_name] eq $::sram_master} {
    return "SRAM read"
  }
  if {[get_property $end_cell ref_name] eq $::sram_master} {
    return "SRAM write"
  }
  if {[string match ICG* [get_property $end_cell ref_name]]} {
    return "clock gate"
  }
  if {[name_is_product [get_full_name $end_cell]]} {
    return multiplier
  }
  if {[full_adders_on $path] >= 2} {
    return "carry-save sum"
  }
  return logic
}

# Setup at SS and hold at FF. TNS sums the worst slack of each failing
# endpoint; WNS is the worst slack of every path group, met or not.
foreach {check corner} {max slow min fast} {
  set worst [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    error "grade_timing: no $check path at the $corner corner"
  }
  set wns [get_property [lindex $worst 0] slack]
  foreach path $worst {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  set failing [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts [format "grade_timing: %-5s at %s: WNS %8.1f ps, TNS %10.1f ps, %d failing endpoints" \
    [expr {$check eq "max" ? "setup" : "hold"}] [expr {$corner eq "slow" ? "SS" : "FF"}] $wns $tns [llength $failing]]
  if {$check eq "max"} {
    set setup_failing $failing
  } else {
    set hold_failing $failing
  }
}

# Failing setup endpoints by unit and by kind
set by_unit [dict create]
set by_kind [dict create]
set worst_of_kind [dict create]
set rows {}
foreach path $setup_failing {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set kind  [kind_of $start $end $path]
  set end_cell [pin_cell $end]
  set unit [expr {$end_cell eq "" ? "port" : [unit_of [get_full_name $end_cell]]}]
  dict incr by_unit $unit
  dict incr by_kind $kind
  set slack [get_property $path slack]
  if {![dict exists $worst_of_kind $kind] || $slack < [lindex [dict get $worst_of_kind $kind] 0]} {
    dict set worst_of_kind $kind [list $slack [get_full_name $start] [get_full_name $end]]
  }
  lappend rows [list $slack [get_full_name $start] [get_full_name $end] $kind]
}
foreach unit [lsort [dict keys $by_unit]] {
  puts [format "grade_timing: failing by unit  %-14s %6d" $unit [dict get $by_unit $unit]]
}
foreach kind {port "stall fan-out" "SRAM read" "SRAM write" "clock gate" multiplier "carry-save sum" logic} {
  set count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
  if {$count > 0} {
    lassign [dict get $worst_of_kind $kind] slack start end
    puts [format "grade_timing: failing by kind  %-14s %6d  worst %8.1f ps  %s -> %s" $kind $count $slack $start $end]
  } else {
    puts [format "grade_timing: failing by kind  %-14s %6d" $kind 0]
  }
}
# Failing endpoints by register group: the endpoint's register name without its
# bit index and cell suffix, with the unit path
set by_group [dict create]
foreach row $rows {
  lassign $row slack start end kind
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $end {} group
  regsub -all {\[[0-9]+\]$} $group {} group
  regsub -all {\[[0-9]+\]} $group {[n]} group
  if {![dict exists $by_group $group]} {
    dict set by_group $group [list 0 $slack $kind]
  }
  lassign [dict get $by_group $group] count worst first_kind
  dict set by_group $group [list [incr count] [expr {min($worst, $slack)}] $first_kind]
}
set groups {}
dict for {group entry} $by_group {
  lappend groups [concat [list $group] $entry]
}
foreach entry [lsort -real -index 2 $groups] {
  lassign $entry group count worst kind
  puts [format "grade_timing: failing by group %5d  worst %8.1f ps  %-14s %s" $count $worst $kind $group]
}

set rows [lsort -real -index 0 $rows]
foreach row [lrange $rows 0 19] {
  lassign $row slack start end kind
  puts [format "grade_timing: worst %8.1f ps  %-14s %s -> %s" $slack $kind $start $end]
}
foreach path [lrange $hold_failing 0 9] {
  puts [format "grade_timing: hold %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$paths_report ne ""} {
  file delete $paths_report
  dict for {kind worst} $worst_of_kind {
    lassign $worst slack start end
    set fh [open $paths_report a]
    puts $fh "# worst failing path of kind: $kind"
    close $fh
    report_checks -from [lindex $start 0] -to $end -path_delay max -corner slow \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_report
  }
}

# Worst paths from and to the registers of each pattern
proc worst_path_line {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return [format "grade_timing: registers %-34s none" $label]
  }
  set path [lindex $paths 0]
  return [format "grade_timing: registers %-34s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach pattern $register_patterns {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "grade_timing: FAIL  no register matches $pattern"
    exit 1
  }
  puts [format "grade_timing: registers %s: %d cells" $pattern [llength $cells]]
  puts [worst_path_line "$pattern setup from" -from $cells -path_delay max -corner slow]
  puts [worst_path_line "$pattern setup to" -to $cells -path_delay max -corner slow]
  puts [worst_path_line "$pattern hold from" -from $cells -path_delay min -corner fast]
  puts [worst_path_line "$pattern hold to" -to $cells -path_delay min -corner fast]
}

# The three stall slacks on the same wires
source [file join [file dirname [info script]] stall_slack.tcl]
puts "grade_timing: done"
