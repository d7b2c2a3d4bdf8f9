# ==============================================================================
# picture.tcl: layout and congestion pictures from a DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(CHT_PICTURE_DEF)

save_image -width 1200 -display_option {Layers/* false} $::env(CHT_PICTURE_STEM).png
save_image -width 1200 -display_option {Layers/* false} -display_option {Layers/M9 true} \
  $::env(CHT_PICTURE_STEM)_grid.png
save_image -width 1200 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(CHT_PICTURE_STEM)_congestion.png
