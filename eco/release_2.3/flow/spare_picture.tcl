# ==============================================================================
# spare_picture.tcl: the layout with its spare cells marked, from a DEF
# ==============================================================================
# Run in the viewer (openroad -gui, with no display), since only the viewer
# marks instances: the spare and tie cells of ECO 2 (names spare_*) are
# highlighted on the layout of CHT_PICTURE_DEF, with every layer off so that
# the cells show, into CHT_PICTURE_STEM_spares.png at 0.12 um a pixel.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(CHT_PICTURE_DEF)

set count [select -type Inst -name spare_* -highlight 0]
puts "spare_picture: $count spare and tie cells marked"
if {$count == 0} {
  puts "spare_picture: no spare cell in $::env(CHT_PICTURE_DEF)"
  exit 1
}
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
                       [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
  -resolution 0.12 -display_option {Layers/* false} $::env(CHT_PICTURE_STEM)_spares.png
exit
