set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set last_partition [$block findInst u_slice3]
set tail_pattern {u_encoder.*}

proc order_driver {net} {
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

proc order_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc order_clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 183 "No clock input on [$inst getName]."
}

proc order_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Buffers left with no load, and the buffers behind them
proc order_prune {inst} {
  if {![order_is_buffer $inst]} {
    return
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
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
  set driver [order_driver $input]
  if {$driver ne ""} {
    order_prune [$driver getInst]
  }
}

# Flops in the order of the tree below node, each branch taken from the
# cursor's side, flops of a leaf net one after the other by distance.
proc order_walk {node cursor} {
  set pending [dict get $::tree_children $node]
  set ordered {}
  while {[llength $pending]} {
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $pending]} {incr k} {
      set distance [order_distance $cursor [dict get $::tree_center [lindex $pending $k]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set child [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    if {[dict exists $::tree_children $child]} {
      lassign [order_walk $child $cursor] flops cursor
      lappend ordered {*}$flops
    } else {
      lappend ordered $child
      set cursor [dict get $::tree_center $child]
    }
  }
  return [list $ordered $cursor]
}

# CHAIN TAILS
# Each core_clk chain leaves the last slice and runs through the encoder's
# flops to its scan output. The end of each tail is the pin on the last
# flop's QN net that leads, maybe through buffers, to the scan output.
set tails {}
set ends {}
set starts {}
for {set index 0} {$index < 8} {incr index} {
  set start [[$last_partition findITerm "scan_out\[$index\]"] getNet]
  set flops {}
  set net $start
  while {1} {
    set next ""
    set hops [list $net]
    while {[llength $hops] && $next eq ""} {
      set hop [lindex $hops 0]
      set hops [lrange $hops 1 end]
      foreach iterm [$hop getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match $tail_pattern [$inst getName]]} {
          set next $inst
        } elseif {[order_is_buffer $inst] && [$iterm isInputSignal]} {
          lappend hops [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  # A buffer whose output also feeds logic stays where it is, so the tail
  # is cut at the first buffer that serves the scan output alone.
  set port [$block findBTerm "scan_out\[$index\]"]
  set end $port
  set net [$port getNet]
  set alone 1
  while {[set driver [order_driver $net]] ne "" && [order_is_buffer [$driver getInst]]} {
    if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] > 1} {
      set alone 0
    }
    if {$alone} {
      set end [[$driver getInst] findITerm A]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $flops] || $net ne [[[lindex $flops end] findITerm QN] getNet]} {
    utl::error FLW 180 "Chain $index: the tail through the encoder does not reach scan_out\[$index\]."
  }
  lappend starts $start
  lappend tails $flops
  lappend ends $end
}

# CLOCK TREE
# Parent of every flop and tree cell up to the root, and the mean place of
# the flops below each cell.
set ::tree_children [dict create]
set ::tree_center [dict create]
set tree_sums [dict create]
set roots {}
foreach flop [concat {*}$tails] {
  set center [order_center $flop]
  dict set ::tree_center $flop $center
  set node $flop
  while {1} {
    set driver [order_driver [[order_clock_input $node] getNet]]
    if {$driver eq ""} {
      if {$node ni $roots} {
        lappend roots $node
      }
      break
    }
    set parent [$driver getInst]
    if {![dict exists $::tree_children $parent] || $node ni [dict get $::tree_children $parent]} {
      dict lappend ::tree_children $parent $node
    }
    lassign [expr {[dict exists $tree_sums $parent] ? [dict get $tree_sums $parent] : {0 0 0}}] sum_x sum_y count
    dict set tree_sums $parent [list [expr {$sum_x + [lindex $center 0]}] [expr {$sum_y + [lindex $center 1]}] [expr {$count + 1}]]
    set node $parent
  }
}
dict for {node sums} $tree_sums {
  lassign $sums sum_x sum_y count
  dict set ::tree_center $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
if {[llength $roots] != 1} {
  utl::error FLW 181 "The encoder's chain flops hang on [llength $roots] clock roots."
}

# ORDER
# Stitched by placement, a tail ran through the same bit of one entry after
# another, so nearly every shift path crossed from one clock gate's subtree
# to another's, shared only the root of the tree and took hold buffers for
# the skew and derates between them. The flops are taken in the order of the
# tree instead, so that a shift path mostly stays on one leaf. The walk starts
# at the last slice's scan outputs and is cut into the tails' old lengths, so
# that every chain keeps its length and inversion.
set cursor [order_pin_point [$last_partition findITerm "scan_out\[0\]"]]
lassign [order_walk [lindex $roots 0] $cursor] ordered
set orders {}
set taken 0
foreach flops $tails {
  lappend orders [lrange $ordered $taken [expr {$taken + [llength $flops] - 1}]]
  incr taken [llength $flops]
}

# RESTITCH
foreach flop $ordered {
  set si [$flop findITerm SI]
  set net [$si getNet]
  $si disconnect
  set driver [order_driver $net]
  if {$driver ne ""} {
    order_prune [$driver getInst]
  }
}

set hops 0.0
foreach start $starts order $orders end $ends index {0 1 2 3 4 5 6 7} {
  set net $start
  set previous [order_pin_point [$last_partition findITerm "scan_out\[$index\]"]]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_qn_[$flop getId]"]
      $qn connect $net
    }
    set hops [expr {$hops + [order_distance $previous [order_center $flop]]}]
    set previous [order_center $flop]
  }
  $end disconnect
  $end connect $net
}
utl::info FLW 182 "Stitched [llength $ordered] encoder flops in the order of the clock tree, [format %.0f [expr {$hops / $micron}]] um of hops."

# MEMBERS
set members_file $::env(REPORTS_DIR)/scan_chains.txt
set file [open $members_file]
set lines [split [string trim [read $file]] \n]
close $file
set kept {}
foreach line $lines {
  lassign $line index position name
  if {$index < 8 && [string match $tail_pattern $name]} {
    continue
  }
  dict lappend kept $index $name
}
set output {}
dict for {index names} $kept {
  if {$index < 8} {
    lappend names {*}[lmap flop [lindex $orders $index] {$flop getName}]
  }
  set position 0
  foreach name $names {
    lappend output "$index $position $name"
    incr position
  }
}
set file [open $members_file w]
puts $file [join $output \n]
close $file
