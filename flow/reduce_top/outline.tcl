lassign $argv frontend_lef slice_lef buffer_lef synth_report outline_file

proc file_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

proc lef_size {file} {
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [file_text $file] -> width height]} {
    error "no SIZE in $file"
  }
  return [list $width $height]
}

lassign [lef_size $frontend_lef] frontend_width frontend_height
lassign [lef_size $slice_lef] slice_width slice_height
lassign [lef_size $buffer_lef] buffer_width buffer_height

# The top's own standard-cell area from its synthesis report: the encoder, the
# ring bridge, the reset synchronizers and the register block.
if {![regexp {cell area um2\s+([0-9.]+)} [file_text $synth_report] -> own_cells]} {
  error "no cell area in $synth_report"
}

# MARGINS
# The core edge lies 2.16 um (eight rows) inside the die, and the partitions
# stand flush with the core's north edge. A strip of rows west of the front
# end takes the ingress port buffers and their hold buffers, since the
# ingress pins face the front end's own pins across it.
set margin 2.16
set port_strip 4.32
set channel 12.0
set row 0.27

# EAST REGION
# The encoder's two buffer SRAMs face each other across 6.48 um and stand
# flush with the core's east edge. The row pieces between them and the
# slices to the west take taps only from 14.04 um up, so the region is at
# least that much less the channel wider than the pair. It holds the top's
# own cells and the two SRAMs' outlines at 50% over its full core height.
set east_utilization 0.50
set pair_width [expr {2 * $buffer_width + 6.48}]
set east_floor [expr {$pair_width + 14.04 - $channel}]
set east_area [expr {($own_cells + 2 * $buffer_width * $buffer_height) / $east_utilization}]

# SOUTH STRIP
# The ring bridge, the reset synchronizers and the ring, clock, reset and
# scan pins sit below the slice array. Their cells (under 100 um2 in
# synthesis) spread along the strip, which keeps at least 20 rows for them
# and for the clock's entry buffers at the foot of the south channel.
set south_floor [expr {20 * $row}]

# OUTLINE
# The die is twice as wide as it is tall. The width is the fixed columns and
# the east region; the height at least the slice array, the margins and the
# south strip. While the width binds, the east region's width E satisfies
# E * ((fixed + E) / 2 - 2 * margin) = east_area, the smaller root of which is
# taken; the height is then rounded up to whole rows and the width doubled.
set array_height [expr {max($frontend_height, 2 * $slice_height + $channel)}]
set fixed_width [expr {2 * $margin + $port_strip + $frontend_width + 3 * $channel + 2 * $slice_width}]
set b [expr {$fixed_width - 4 * $margin}]
set east_width [expr {(-$b + sqrt($b * $b + 8 * $east_area)) / 2}]
set east_width [expr {max($east_width, $east_floor)}]
set height [expr {max(($fixed_width + $east_width) / 2.0, $array_height + 2 * $margin + $south_floor)}]
set height [expr {ceil($height / $row - 1e-6) * $row}]
set width [expr {2 * $height}]
set east_width [expr {$width - $fixed_width}]
set south_strip [expr {$height - $array_height - 2 * $margin}]

set out [open $outline_file w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts $out [format "export PORT_STRIP = %.3f" $port_strip]
close $out

puts [format "die %.3f x %.3f um (%.1f um2), east region %.2f um at %.1f%%, south strip %.2f um" $width $height \
  [expr {$width * $height}] $east_width \
  [expr {100.0 * $east_area * $east_utilization / ($east_width * ($height - 2 * $margin))}] $south_strip]
