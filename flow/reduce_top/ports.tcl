set block [ord::get_db_block]

# CASE-ANALYSIS INPUTS
# The stock port buffering skips inputs held by case analysis, so scan_en and
# scan_mode get their buffer here, beside their pins.
foreach name {scan_en scan_mode} {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron + 1.0}]
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# SCAN MODE BRANCHES
# scan_mode reaches the four slices around the monitor keep-out and the front
# end in the south-west corner, each about 200 um from its pin. From the port
# buffer alone the slices' pins read 0.3255 ns at SS against the 0.32 ns
# limit. The slices get a buffer below the keep-out, and the front end two
# along the south edge. The net is constant in both modes, so no later repair
# mends it, and the branches are kept as they are.
set micron [$block getDbUnitsPerMicron]
set crossing_x 0.0
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reduce_slice"} {
    set box [$inst getBBox]
    set crossing_x [expr {$crossing_x + ([$box xMin] + [$box xMax]) / 8.0 / $micron}]
    if {[$box yMin] < [[$block getCoreArea] yMin] + round(20.0 * $micron)} {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  }
}
set keep_out_bottom [expr {double($south_top) / $micron - 7.0}]
lassign [[[$block findInst u_frontend] findITerm scan_mode] getAvgXY] found frontend_x frontend_y
set frontend_x [expr {double($frontend_x) / $micron}]
set frontend_y [expr {double($frontend_y) / $micron}]
set mode_x [expr {[[[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox] xMin] / double($micron)}]

set branches {}
lappend branches [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins u_slice*/scan_mode] \
  -location [list $crossing_x [expr {$keep_out_bottom - 3.0}]] -buffer_name scan_mode_slices -net_name scan_mode_slices]
lappend branches [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins u_frontend/scan_mode] \
  -location [list [expr {($frontend_x + $mode_x) / 2}] 10.0] -buffer_name scan_mode_south -net_name scan_mode_south]
lappend branches [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_frontend/scan_mode] \
  -location [list [expr {$frontend_x + 4.0}] [expr {$frontend_y - 4.0}]] -buffer_name scan_mode_frontend -net_name scan_mode_frontend]
foreach branch $branches {
  set inst [$block findInst [get_full_name $branch]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

source [file join [file dirname [info script]] .. common check_supplies.tcl]

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable.tcl]
