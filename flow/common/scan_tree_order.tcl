set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SCAN ORDER AFTER THE TREE
# The chains are stitched by location before the tree exists, so that
# release 1.1 had 44% of the slice's and 60% of the front end's shift paths
# running between clock leaves that meet high in the tree. The 5% derate on
# the branches that the two flops do not share then reads as 10 to 12 ps of
# skew, and most such paths took a hold buffer. Each chain is stitched again
# here in the order of the tree, so that a shift path mostly stays on one
# leaf. Each chain keeps its scan input, its lockup latch and about its old
# length, and a synchronizer's first stage stays right ahead of its second.

proc tree_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc tree_clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 185 "No clock input on [$inst getName]."
}

proc tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Buffers left with no load, and the buffers behind them
proc tree_prune {inst} {
  if {![tree_is_buffer $inst]} {
    return
  }
  set net [[$inst findITerm Y] getNet]
  if {$net in $::scan_kept_nets} {
    return
  }
  if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
    return
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  set driver [tree_driver $input]
  if {$driver ne ""} {
    tree_prune [$driver getInst]
  }
}

# Units below node in the order of the tree, each branch taken from the
# cursor's side
proc tree_walk {node cursor} {
  set pending [dict get $::scan_tree_children $node]
  set ordered {}
  while {[llength $pending]} {
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $pending]} {incr k} {
      set distance [tree_distance $cursor [dict get $::scan_tree_center [lindex $pending $k]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set child [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    if {[dict exists $::scan_tree_children $child]} {
      lassign [tree_walk $child $cursor] units cursor
      lappend ordered {*}$units
    } else {
      lappend ordered $child
      set cursor [dict get $::scan_tree_center $child]
    }
  }
  return [list $ordered $cursor]
}

# Hops whose two flops are clocked from different nets
proc tree_leaf_changes {chains} {
  set changes 0
  foreach flops $chains {
    set previous ""
    foreach flop $flops {
      set net [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $net ne $previous} {
        incr changes
      }
      set previous $net
    }
  }
  return $changes
}

# Next scan flop or the lockup latch on the path from net, through buffers
proc tree_next {net latch} {
  set nets [list $net]
  while {[llength $nets]} {
    set hop [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$hop getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$inst eq $latch && $pin eq "D"} {
        return [list latch $hop]
      } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $inst]
      } elseif {[tree_is_buffer $inst] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# CHAINS
# Each chain is traced in the database from its scan input to its lockup
# latch, so that the step can run again on a placed database.
set members_file $::env(REPORTS_DIR)/scan_chains.txt
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set chains [dict create]
set starts {}
set latches {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set latch [$block findInst "scan_lockup_$index"]
  if {$latch eq "NULL"} {
    utl::error FLW 187 "Chain $index has no lockup latch."
  }
  set flops {}
  set net [$port getNet]
  set start ""
  while {1} {
    set next [tree_next $net $latch]
    if {$next eq ""} {
      utl::error FLW 186 "Chain $index breaks after [llength $flops] flops."
    }
    lassign $next kind object
    if {$kind eq "latch"} {
      break
    }
    if {$start eq ""} {
      set start [[$object findITerm SI] getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {![llength $flops]} {
    utl::error FLW 186 "Chain $index has no flops."
  }
  dict set chains $index $flops
  lappend starts $start
  lappend latches $latch
  incr index
}
set indices [lsort -integer [dict keys $chains]]
set ::scan_kept_nets $starts
set old_changes [tree_leaf_changes [dict values $chains]]

# Units of one flop, or a synchronizer's two stages
set units {}
set unit_of [dict create]
set lengths {}
dict for {index flops} $chains {
  lappend lengths [llength $flops]
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set flop [lindex $flops $k]
    if {[regexp {(^|\.)stage1(\$|$)} [$flop getName]]} {
      set unit [list $flop [lindex $flops [expr {$k + 1}]]]
      incr k
    } else {
      set unit [list $flop]
    }
    lappend units $unit
    dict set unit_of $flop $unit
  }
}

# CLOCK TREE
# Parent of every flop and tree cell up to the root, and the mean place of
# the flops below each cell. A unit hangs on the tree by its first flop.
set ::scan_tree_children [dict create]
set ::scan_tree_center [dict create]
set sums [dict create]
set roots {}
foreach unit $units {
  set flop [lindex $unit 0]
  set center [tree_center $flop]
  dict set ::scan_tree_center $flop $center
  set node $flop
  while {1} {
    set driver [tree_driver [[tree_clock_input $node] getNet]]
    if {$driver eq ""} {
      if {$node ni $roots} {
        lappend roots $node
      }
      break
    }
    set parent [$driver getInst]
    if {![dict exists $::scan_tree_children $parent] || $node ni [dict get $::scan_tree_children $parent]} {
      dict lappend ::scan_tree_children $parent $node
    }
    lassign [expr {[dict exists $sums $parent] ? [dict get $sums $parent] : {0 0 0}}] sum_x sum_y count
    dict set sums $parent [list [expr {$sum_x + [lindex $center 0]}] [expr {$sum_y + [lindex $center 1]}] [expr {$count + 1}]]
    set node $parent
  }
}
dict for {node sum} $sums {
  lassign $sum sum_x sum_y count
  dict set ::scan_tree_center $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
if {[llength $roots] != 1} {
  utl::error FLW 188 "The chain flops hang on [llength $roots] clock roots."
}

# ORDER
# One walk of the tree from the first scan input, cut into the chains' old
# lengths. A synchronizer pair that would straddle a cut goes to the later
# chain, which then runs one flop longer.
set bterm [$block findBTerm "scan_in\[[lindex $indices 0]\]"]
set cursor [tree_center [lindex [dict get $chains [lindex $indices 0]] 0]]
if {$bterm ne "NULL" && [llength [$bterm getBPins]]} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set cursor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [tree_walk [lindex $roots 0] $cursor] walk
set orders {}
set current {}
set piece 0
foreach head $walk {
  set unit [dict get $unit_of $head]
  if {$piece < [llength $lengths] - 1 && [llength $current] + [llength $unit] > [lindex $lengths $piece]} {
    lappend orders $current
    set current {}
    incr piece
  }
  lappend current {*}$unit
}
lappend orders $current
if {[llength $orders] != [llength $indices]} {
  utl::error FLW 189 "The walk gave [llength $orders] chains for [llength $indices]."
}

# RESTITCH
foreach unit $units {
  foreach flop $unit {
    set si [$flop findITerm SI]
    set net [$si getNet]
    $si disconnect
    set driver [tree_driver $net]
    if {$driver ne ""} {
      tree_prune [$driver getInst]
    }
  }
}

set hops 0
foreach start $starts order $orders latch $latches {
  set net $start
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_qn_[$flop getId]"]
      $qn connect $net
    }
  }
  for {set k 1} {$k < [llength $order]} {incr k} {
    incr hops [tree_distance [tree_center [lindex $order [expr {$k - 1}]]] [tree_center [lindex $order $k]]]
  }

  # The latch stays where it is. It is clocked from the clock port's net,
  # ahead of the tree, and moved away it took 150 ps more clock latency.
  set data [$latch findITerm D]
  set old [$data getNet]
  $data disconnect
  set driver [tree_driver $old]
  if {$driver ne ""} {
    tree_prune [$driver getInst]
  }
  $data connect $net
}
set new_changes [tree_leaf_changes $orders]

# MEMBERS AND REPORT
set member_lines {}
set report_lines {}
foreach index $indices order $orders {
  if {[regexp {(^|\.)stage1(\$|$)} [[lindex $order end] getName]]} {
    utl::error FLW 190 "Chain $index ends on synchronizer stage [[lindex $order end] getName]."
  }
  set position 0
  foreach flop $order {
    lappend member_lines "$index $position [$flop getName]"
    incr position
  }
  lappend report_lines [format "chain %d clock core_clk flops %d head %d tail 0 partitions -" \
    $index [llength $order] [llength $order]]
}
set file [open $members_file w]
puts $file [join $member_lines \n]
close $file
set file [open $report_file w]
puts $file [join $report_lines \n]
close $file
utl::info FLW 191 [format "Stitched %d scan flops in the order of the clock tree: %d hops between clock nets (%d before), %.0f um of hops." \
  [llength $member_lines] $new_changes $old_changes [expr {double($hops) / $micron}]]
global_connect
detailed_placement
