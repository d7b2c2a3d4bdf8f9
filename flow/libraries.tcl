# ==============================================================================
# libraries.tcl: technology, cell and SRAM views, slow corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

proc write_stage {stage} {
  set folder $::pnr_dir/$stage
  file mkdir $folder
  write_db  $folder/$::design.odb
  write_def $folder/$::design.def
}

proc load_stage {stage} {
  read_views
  read_db $::pnr_dir/$stage/$::design.odb
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

set_thread_count $thread_count
