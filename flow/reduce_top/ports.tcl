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

source [file join [file dirname [info script]] .. common check_supplies.tcl]

# SCAN ENABLE LEAVES
source [file join [file dirname [info script]] scan_enable.tcl]
