# ==============================================================================
# eco3_picture.tcl: release 2.3's layout with the spares that ECO 3 uses marked
# ==============================================================================
# Run in the viewer (openroad -gui, with no display), since only the viewer
# marks instances and nets: the spares named in the step edit's map
# (CHT_PICTURE_MAP) and the fix's new nets (eco3_*) are highlighted on the
# layout of CHT_PICTURE_DEF, into CHT_PICTURE_IMAGE. CHT_PICTURE_AREA, in um,
# crops the picture to the fix, with every layer off so that the cells, the
# used spares and the fix's wires show; the default is the die with every
# layer.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(CHT_PICTURE_DEF)

set handle [open $::env(CHT_PICTURE_MAP)]
set marked 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  incr marked [select -type Inst -name [lindex $line 2] -highlight 0]
}
close $handle
set nets [select -type Net -name eco3_* -highlight 1]
puts "eco3_picture: $marked used spares and $nets nets of the fix marked"
if {$marked == 0 || $nets == 0} {
  puts "eco3_picture: nothing of the fix found in $::env(CHT_PICTURE_DEF)"
  exit 1
}
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
               [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set resolution 0.12
if {[info exists ::env(CHT_PICTURE_AREA)] && $::env(CHT_PICTURE_AREA) ne ""} {
  set area $::env(CHT_PICTURE_AREA)
  set resolution 0.04
  gui::set_display_controls "Layers/*" visible false
}
save_image -area $area -resolution $resolution $::env(CHT_PICTURE_IMAGE)
exit
