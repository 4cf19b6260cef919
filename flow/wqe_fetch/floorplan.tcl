# POINTER MACROS
# Two rows of two around the logic, pins toward the middle. The upper row is mirrored in X, so the
# address pins of all four meet at the midline, where the pointer cache sits.
set pointer_macros [lsort -dictionary [get_cells -filter "ref_name == fakeram_256x128"]]
set macro_width 16.72
set macro_height 84.0
set west $core_margin
set east [expr {$core_margin + $core_width - $macro_width}]
set south $core_margin
set north [expr {$core_margin + $core_height - $macro_height}]
set places [list \
  [list $west $south MY] \
  [list $east $south R0] \
  [list $west $north R180] \
  [list $east $north MX]]
foreach inst $pointer_macros place $places {
  place_inside_core $inst {*}$place
}
