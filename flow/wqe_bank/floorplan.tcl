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
# A 2x2 cluster in the middle of the band, pins outward toward the data macros' address pins. The M4
# supply bars of both columns end at the cluster's middle, which therefore sits halfway between two strap
# pairs: a strap over a bar's end takes a via whose M4 landing reaches 6 nm past the bar, a bend that the
# deck refuses (M4.AUX.3).
set tag_macros [lsort -dictionary [get_cells -filter "ref_name == fakeram7_64x28"]]
set tag_width 14.63
set tag_height 6.0
set strap_first [expr {$core_margin + $strap_offset}]
set strap_gap_middle [expr {($strap_width + $strap_spacing + $strap_pitch) / 2}]
set center_x [expr {$core_margin + $core_width / 2}]
set center_x [expr {$strap_first + $strap_gap_middle \
  + round(($center_x - $strap_first - $strap_gap_middle) / $strap_pitch) * $strap_pitch}]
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
