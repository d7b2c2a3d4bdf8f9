# ==============================================================================
# synth.tcl : gatesyn synthesis of cht at the slow corner
# ==============================================================================
# Words: output folder, tracked bins, SDC file, then the RTL files.
# Environment: PLATFORM_DIR (ASAP7 platform), THREADS.

lassign $argv out_dir tracked_bins sdc_file
set rtl_files [lrange $argv 3 end]
set top       cht

file mkdir $out_dir
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first library sets ps and fF. LVT comes first and gives every register;
# the SRAM Liberty, in ns and pF, is read last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vts     {LVT RVT SLVT}

foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_128x64.lib

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so registers map to DFFHQN, which the layout swaps
# for SDFH. Sequential cells of the other thresholds stay out, and the
# fractional sizes stay out as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and are neither joined nor dropped, so that the
# equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -top $top -parameter TRACKED_BINS=$tracked_bins $rtl_files
link_design
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/cht.v
write_reference $out_dir/reference.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results                      > $out_dir/results.rpt
report_cell_usage                   > $out_dir/cells_by_module.rpt
report_estimate -path_count 4       > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5         > $out_dir/paths.rpt

set total 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr by_vt($vt)
    }
    incr total
}
set vt_report [open $out_dir/threshold.rpt w]
foreach vt {L R SL} {
    puts $vt_report [format "%-4s %8d %6.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($total, 1)}]]
}
puts $vt_report [format "%-4s %8d" all $total]
close $vt_report

# The specification allows at most 35% of cells in SLVT.
set slvt_share [expr {100.0 * $by_vt(SL) / max($total, 1)}]
if {$slvt_share > 35.0} {
    puts stderr [format "synth: SLVT share %.1f%% is over 35%%" $slvt_share]
    exit 1
}
