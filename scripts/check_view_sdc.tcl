# ==============================================================================
# check_view_sdc.tcl: hand-off constraints read back on the hand-off views
# ==============================================================================

# A plain timing session, as the integrator has it: the kit, the views of
# CHT_VIEWS_DIR and one constraints file, nothing of the flow. The context
# CHT_SDC_CONTEXT is model (abstract and timing model under a top of the same
# ports, in openroad) or netlist (the netlist, in sta).
set views_dir $::env(CHT_VIEWS_DIR)
set mode      $::env(CHT_VIEWS_MODE)
set corner    $::env(CHT_VIEWS_CORNER)
set context   $::env(CHT_SDC_CONTEXT)
set sdc_file  [expr {[info exists ::env(CHT_VIEW_SDC)] ? $::env(CHT_VIEW_SDC) : "$views_dir/cht_${mode}_$corner.sdc"}]
set platform  $::env(FLOW_HOME)/platforms/asap7
set design    cht
set label     "view_sdc: $mode $corner $context:"
set faults    {}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# ------------------------------------------------------------------------------
# Kit and views
# ------------------------------------------------------------------------------
set kit_corner [string toupper $corner]
set kit_liberty {}
foreach vt {R L SL} {
  foreach group [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
    lappend kit_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
lappend kit_liberty $platform/lib/NLDM/fakeram7_128x64.lib
foreach liberty $kit_liberty {
  read_liberty $liberty
}

# Ports as the netlist declares them
set netlist [open $views_dir/$design.v]
set declarations {}
set ports [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
    lappend declarations [string trim $line]
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
if {[dict size $ports] == 0} {
  error "$label no ports read from $views_dir/$design.v"
}

switch -- $context {
  model {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views_dir/$design.lef
    read_liberty $views_dir/${design}_$corner.lib
    set wrapper_file $views_dir/sdc/${design}_top_${mode}_$corner.v
    file mkdir [file dirname $wrapper_file]
    set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
    set wrapper [open $wrapper_file w]
    puts $wrapper "module ${design}_top ([join $names {, }]);"
    foreach declaration $declarations {
      puts $wrapper "  $declaration"
    }
    puts $wrapper "  $design u_$design ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_file
    link_design ${design}_top
  }
  netlist {
    read_verilog $views_dir/$design.v
    link_design $design
  }
  default {
    error "$label context is neither model nor netlist"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A query that matches nothing only warns, and leaves its objects untimed, so
# every warning of the read is a fault.
with_output_to_variable messages {
  set ::read_status [catch {read_sdc $::sdc_file} ::read_error]
}
if {$read_status} {
  lappend faults "read_sdc stops: $read_error"
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error|not found|unknown} $line]} {
    lappend faults "read_sdc: [string trim $line]"
  }
}

# The timer passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode the gated registers of the netlist would go untimed.
# The gates' SE pins are therefore held at 0 in this session only: the gates
# still pass the clock, and the scan flops stay in shift.
if {$mode eq "shift" && $context eq "netlist"} {
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
  with_output_to_variable gate_messages {
    set_case_analysis 0 $::gate_enables
    report_worst_slack -max
  }
  foreach line [split $gate_messages "\n"] {
    if {[regexp -nocase {warning|error} $line] && ![regexp {differs from constraint value of 0 on pin \S+/SE\.$} $line]} {
      lappend faults "clock gate enables: [string trim $line]"
    }
  }
  puts "$label [llength $gate_enables] clock gate test enables held at 0 for the timer"
}

# Every data port has a port delay, or an exception that bounds its paths
with_output_to_variable delay_messages { check_setup -verbose -no_input_delay -no_output_delay }
set undelayed {}
foreach line [split $delay_messages "\n"] {
  set word [string trim $line]
  if {[dict exists $ports $word]} {
    lappend undelayed $word
  }
}
set bounded {}
foreach name $undelayed {
  set paths [find_timing_paths -from [get_ports $name] -path_delay max]
  if {[llength $paths] > 0 && [finite [get_property [lindex $paths 0] slack]]} {
    lappend bounded $name
  } else {
    lappend faults "port $name has no port delay and no bounded path"
  }
}

# The model times a reset's assertion against the exception's bound, yet the
# timer still lists the model's reset pins among the endpoints without a
# clocked check; those whose ports are bounded above are left out.
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# The spare flops of ECO 2 (specification, section 13.4) have their clock,
# data and scan pins tied low: their pins are counted here, not faults.
set heading ""
set spare_pins 0
foreach line [split $setup_messages "\n"] {
  set word [string trim $line]
  if {[string match "Warning:*" $word]} {
    set heading [string range $word 9 end]
  } elseif {[regexp {^spare_[A-Za-z0-9_]+_sdff[0-9]+/(CLK|D|SI|SE)$} $word]} {
    incr spare_pins
  } elseif {$word ne "" && !($context eq "model" && [regexp {^u_cht/(\S+)$} $word -> pin] && $pin in $bounded)} {
    lappend faults "check_setup: $word ($heading)"
  }
}
if {$spare_pins > 0} {
  puts "$label $spare_pins pins of spare flops without a clock, tied low by design"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports [lsort [lmap port [get_ports -quiet {clk cfg_clk}] {get_full_name $port}]]
if {$clocks ne {cfg_clk clk} || $clock_ports ne {cfg_clk clk}} {
  lappend faults "clocks {$clocks} on ports {$clock_ports}, planned cfg_clk and clk on their pins"
}
puts "$label [dict size $ports] ports, [expr {[dict size $ports] - 2 - [llength $bounded]}] with port delays,\
  [llength $bounded] bounded by exceptions ([join $bounded { }]), clocks [join $clocks { }]"

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "$label fault: $fault"
  }
  puts "$label FAIL ([llength $faults] faults)"
  exit 1
}
puts "$label PASS"
