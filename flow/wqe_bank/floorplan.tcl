# DATA MACROS
# Two rows of two, pins toward the central logic column. The lower row sits on the south edge, the upper
# row on the north edge mirrored in X, so every address pin lands at the midline beside the tag band.
set data_macros [lsort -dictionary [get_cells -filter "ref_name == fakeram_256x128"]]
set data_width 16.72
set data_height 84.0
set west $core_margin
set east [expr {$core_margin + $core_width - $data_width}]
set south $core_margin
set north [expr {$core_margin + $core_height - $data_height}]
set data_places [list \
  [list $west $south MY] \
  [list $east $south R0] \
  [list $west $north R180] \
  [list $east $north MX]]
foreach inst $data_macros place $data_places {
  place_inside_core $inst {*}$place
}

# TAG MACROS
# A 2x2 cluster in the middle of the band, pins outward toward the data macros' address pins.
set tag_macros [lsort -dictionary [get_cells -filter "ref_name == fakeram7_64x28"]]
set tag_width 14.63
set tag_height 6.0
set center_x [expr {$core_margin + $core_width / 2}]
set band_y [expr {$south + $data_height + ($north - $south - $data_height - 2 * $tag_height) / 2}]
set band_y [expr {$core_margin + ceil(($band_y - $core_margin) / $row_height) * $row_height}]
set tag_places [list \
  [list [expr {$center_x - $tag_width}] $band_y R0] \
  [list $center_x $band_y MY] \
  [list [expr {$center_x - $tag_width}] [expr {$band_y + $tag_height}] R0] \
  [list $center_x [expr {$band_y + $tag_height}] MY]]
foreach inst $tag_macros place $tag_places {
  place_inside_core $inst {*}$place
}
