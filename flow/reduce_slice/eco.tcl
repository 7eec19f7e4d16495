source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [$block getInsts]]

# ROUTING LAYERS
source [file join [file dirname [info script]] layers.tcl]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -start_incremental

# NETLIST EDITS
# The edit script is written by scripts/eco_patch.py from the routed and the
# patched netlists. It creates the new cells unplaced and moves the loads.
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] [llength [$net getITerms]]
}
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}
source $::env(ECO_EDITS)

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new_cells $inst
  }
}
utl::info FLW 301 "[llength $new_cells] new cells from the edit script."

# SIZING
# The copied cells were sized by synthesis for its own wire estimate. With
# every base cell and net untouchable, repair sizes and buffers only the new
# cells, each placed for now at the centre of its placed neighbours.
proc neighbour_centre {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set status [$other_inst getPlacementStatus]
      if {$status eq "NONE" || $status eq "UNPLACED"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc place_near_neighbours {cells} {
  set pending $cells
  while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
      set centre [neighbour_centre $inst]
      if {$centre eq {}} {
        lappend waiting $inst
        continue
      }
      lassign $centre x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $pending]} {
      utl::error FLW 303 "[llength $waiting] new cells have no placed neighbour."
    }
    set pending $waiting
  }
}

place_near_neighbours $new_cells

# The fill cells leave no free site, so the repair could legalize none of its
# changes and undid every one. They are taken out while the new cells are
# sized and put back where they stood.
set fills {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fills [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement

# The clamp's select nets drive up to 18 loads each from x1 cells, and once
# placed in fill runs and routed they reached 280 to 295 ps of slew, which
# cost the slab write paths 22 ps and the view's minimum period 1,006.8 ps.
# The estimate here sees short wires, so the new nets are held to 80 ps of
# slew. The base nets are held, so only new cells are sized or buffered.
set_max_transition 80 [current_design]
if {[info exists ::env(REPAIR_DONT_USE)]} {
  set_dont_use $::env(REPAIR_DONT_USE)
}
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap
foreach object $held {
  $object setDoNotTouch 0
}
foreach fill $fills {
  lassign $fill name master location orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
global_connect

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_cells $inst
    $inst setPlacementStatus NONE
  }
}
utl::info FLW 307 "[llength $new_cells] new cells after sizing."

# PLACEMENT
# Each new cell takes the place of a run of fill cells of exactly its width
# near the pins it connects, so no other cell moves and no gap needs new fill.
# The run nearest the centre of the cell's placed neighbours wins.
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}

# Fill cells of each row, in x order
set fill_by_row {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [dict keys $fill_by_row] {
  dict set fill_by_row $y [lsort -integer -index 0 [dict get $fill_by_row $y]]
}

proc take_fill_run {inst centre} {
  global fill_by_row rows
  set width [[$inst getMaster] getWidth]
  lassign $centre cx cy
  set best {}
  set best_distance 1e18
  dict for {y fills} $fill_by_row {
    set dy [expr {abs($y - $cy)}]
    if {$dy >= $best_distance} {
      continue
    }
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x0 w0
      set total 0
      set end $x0
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $fills $last] x w
        if {$x != $end} {
          break
        }
        set total [expr {$total + $w}]
        set end [expr {$x + $w}]
        if {$total >= $width} {
          break
        }
      }
      if {$total != $width} {
        continue
      }
      set distance [expr {abs($x0 + $width / 2.0 - $cx) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $y $first $last $x0]
      }
    }
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best y first last x0
  set fills [dict get $fill_by_row $y]
  foreach entry [lrange $fills $first $last] {
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set fill_by_row $y [lreplace $fills $first $last]
  set row [lindex [dict get $rows $y] 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  return 1
}

# Cells next to placed ones go first, so that a chain of new cells follows its driver
set pending $new_cells
while {[llength $pending] > 0} {
  set waiting {}
  set placed_any 0
  foreach inst $pending {
    set centre [neighbour_centre $inst]
    if {$centre eq {}} {
      lappend waiting $inst
      continue
    }
    if {![take_fill_run $inst $centre]} {
      utl::error FLW 302 "No run of fill fits [$inst getName] ([[$inst getMaster] getName])."
    }
    set placed_any 1
  }
  if {!$placed_any} {
    utl::error FLW 303 "[llength $waiting] new cells have no placed neighbour."
  }
  set pending $waiting
}
global_connect
check_placement -verbose

# WIRES OF THE CHANGED NETS
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 304 "$rerouted nets to route."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 305 "The design has unrouted nets after the ECO."
}

# SUMMARY
set end_cells [llength [$block getInsts]]
utl::info FLW 306 "Cells: [llength $new_cells] added, [expr {$start_cells + [llength $new_cells] - $end_cells}] fill cells gave way."

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
