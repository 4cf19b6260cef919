source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl

read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $macro_lef_dir/$master.lef
}
foreach lef $partition_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps cover the cells at this scale, so the picture leaves them out. Standard cells are drawn
# only at a few pixels a row, so pictures of a large die are drawn wide and scaled down afterwards.
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
