# Placed DEF for the layout picture

source flow/stage.tcl
open_stage 3_3_detail_place
write_def $build/3_3_detail_place.def
puts "Wrote $build/3_3_detail_place.def"
